Clock trees at both levels
==========================

Sign-off failed both levels' clock checks on the routed runs of main's tree stage. At the top the port
registers on ``clk`` lay up to 140.7 ps (T16) and 152.9 ps (T18) from the registers' mean arrival at SS
against 45.5 ps, the drain port's earliest, and the clock-pin slew read 108.9 ps (T16) and 178.8 ps
(T18) at TT, on the drain port's gated tree. The slice (S8) read 70.2 ps of clock-pin slew at TT on 6
pins of one drain FIFO leaf, which the ECO stage mended afterwards by splitting clock drivers (S8E,
56.7 ps). The limit for clock-pin slew is 60 ps, held at every corner.

We changed the tree stage and ran it alone, as the make's stage macro does, on four threads: run T17c
on T17's placement of the top (S8's views), and run S8c on S8's placement of the slice. Main's flow was
run on the same databases for the comparison. Main's top stage stops at once, since the top's settings
lack ``port_register_tree``, so it was run with that setting at 0, as the top had it before. Neither run
was taken to routing, so every figure below is an estimate of the tree stage.

Clock-pin slew at both levels
-----------------------------

The tree builder keeps neither its cluster diameter nor the slew target on every leaf. On S8's tree a
leaf of ``u_drain/g_fifo[0]`` spanned 84 um against a diameter of 35, and a few registers hung on upper
tree nets. On T17's placement, 44 of the top's 465 leaves were wider than 60 um, and the drain port's
``clkbuf_leaf_18`` drove 24 registers over 171 um at 139 ps.

The margin comes from S8 itself. We read the slew at every register clock pin on S8's tree database
(the flow's estimate, clock wires as M5) and on its routed database with sign-off's extraction, both at
SS, where the slew is largest:

===========================  =======  =================  ======  ======
leaf span (driver and pins)  pins     routed / estimate  p99     worst
===========================  =======  =================  ======  ======
up to 40 um                  9,746    1.055 (median)     1.181   1.292
40 to 80 um                  2,392    1.07               1.21    1.46
over 80 um                   167      1.09               1.62    1.62
===========================  =======  =================  ======  ======

A pin that the estimate puts at 45 ps on a leaf of 40 um or less therefore routes to at most
45 x 1.29 = 58 ps. The stage now holds every leaf to a span of 40 um and an estimated clock-pin slew of
45 ps at SS (60 ps less 25%). After the tree is built, a leaf over either limit is cut in two across its
longer side and its second half gets a buffer of its own from the same parent. Registers on a net that
also drives tree buffers get a buffer of their own. The step runs until no leaf is over, four or five
rounds here.

The slice (S8c against main's flow on S8's placement). Clock-pin slew is read at every register and
SRAM clock pin, one corner loaded in each session:

===========================================  ========================  ========================
figure                                       main                      S8c
===========================================  ========================  ========================
clock-pin slew SS / TT / FF (worst)          83.5 / 76.2 / 74.1 ps     45.4 / 37.7 / 35.1 ps
clock pins over 60 ps SS / TT / FF           5 / 4 / 3                 0 / 0 / 0
clock tree buffers                           781                       969 (188 from the split)
hold buffers of the stage                    4,722                     1,195
setup at SS after the stage's repair         -6.3 ps (TNS -146 ps)     -8.4 ps (TNS -149 ps)
hold at SS / FF after the stage's repair     +34.4 / +4.9 ps           +23.2 / -3.2 ps (1 endpoint)
port-register check, SS / TT / FF            24.7 / 26.1 / 26.6 ps     28.8 / 24.8 / 25.9 ps
stage time                                   6.0 min                   7.6 min
===========================================  ========================  ========================

Only the split changes the slice's tree. Its port registers keep their own tree, and the SRAMs are hung
as before. The worst pin before was ``u_bank1.byte_ones[2]``, a register hung on a level-4 net.

Port registers at the mean
--------------------------

Port budgets count from the mean clock arrival at the top's registers. About half of those registers sit
behind the command queue's nine gates, whose enable paths keep them some 170 ps after the ungated
registers. The mean therefore lies well after the ungated registers, while main's tree placed each
port's gate by the other gates' rule: the drain port's registers came early, the eviction port's late.

The tree stage now makes the port registers branches of their own before the tree is built. The
registers behind a port's clock gate are that gate's branch. The ungated ones form a branch per clock and
interface, cut into groups no wider than 80 um, each behind a buffer of its own. Once the tree is built
and the other gates are hung, every branch is hung where its registers' mean arrival meets the mean of
all registers off the branches, which then is the mean of all. A branch is hung by trials: it is
connected through a chain of one to four buffers to the tap whose estimated arrival comes nearest, its
registers are timed, and after each trial the delay assumed for a chain buffer is corrected and the
untried taps are ranked again. Before that, each leaf of a branch that lies more than 15 ps from the
branch's median leaf is hung again the same way on a tap of the branch's own tree. The slices are hung
by the same trials.

Three further changes were needed on the way:

- The drain port's branch spans 250 um and needs a long tree of its own, so it could not come earlier
  than 765 ps against a mean of 584 ps from any tap near it. The root of each clock's tree now stands
  behind a chain of buffers (11 on ``clk``, 8 on ``hclk``). That makes every register on the tree later,
  while the root's repeater net and the chain stay early taps for the branches and slices that need
  them.
- Main's stage put each hang buffer at its branch, so the tap drove the whole wire. In the first run
  with branches, the root's repeaters carried up to 117 fF of such wires and a gate's buffer at the end of
  one took 356 ps. Every hang buffer now stands beside its tap, and a longer wire gets a chain.
- The top's leaves are 20 registers over 35 um, as in the slice.

Figures at SS with the flow's estimate, each range from the registers' mean arrival of its clock:

=====================================  =========================  =========================
port registers (SS)                    main                       T17c
=====================================  =========================  =========================
``clk`` mean of all registers          740.3 ps                   912.7 ps
drain out (593)                        -173.0 to -19.6 ps         -23.7 to +5.3 ps
drain in (9)                           -99.2 to -41.5 ps          -10.5 to +6.8 ps
eviction out (11)                      -78.6 to -76.0 ps          -8.4 to -5.3 ps
eviction in (648)                      -81.2 to +82.8 ps          -9.7 to +4.9 ps
lookup out (533)                       -119.1 to -94.5 ps         -16.2 to -4.6 ps
lookup in (44)                         -94.5 to -18.9 ps          -7.7 to -4.8 ps
``hclk`` mean of all registers         445.5 ps                   625.0 ps
AHB in (329)                           -8.3 to +34.5 ps           -15.3 to +6.5 ps
AHB out (34)                           -11.9 to +24.7 ps          -12.9 to +7.2 ps
=====================================  =========================  =========================

==================================================  =========================  =========================
figure                                              main                       T17c
==================================================  =========================  =========================
port-register check, ``clk`` SS / TT / FF           138.3 / 108.3 / 90.1 ps    18.0 / 17.4 / 22.6 ps
port-register check, ``hclk`` SS / TT / FF          34.7 / 30.9 / 28.0 ps      12.0 / 10.9 / 17.5 ps
the same with the platform's clock wires, ``clk``   157.0 / 126.7 / 108.2 ps   71.0 / 80.1 / 82.6 ps
the same with the platform's clock wires, ``hclk``  51.2 / 45.4 / 44.4 ps      81.6 / 91.1 / 94.0 ps
clock-pin slew SS / TT / FF (worst)                 139.2 / 128.8 / 125.0 ps   47.3 / 40.2 / 36.5 ps
clock pins over 60 ps SS / TT / FF                  184 / 39 / 17              0 / 0 / 0
tree buffer inputs over 60 ps SS / TT / FF          132 / 82 / 77              327 / 189 / 133
clock tree buffers and repeaters                    602                        1,230
hold buffers of the stage                           542                        178
setup at SS after the stage's repair                +10.3 ps                   +6.2 ps
hold at SS / FF after the stage's repair            -38.5 / -11.2 ps           +16.9 / +6.1 ps
stage time on four threads                          6.5 min (2.5 GB)           47.7 min (2.6 GB)
==================================================  =========================  =========================

The project's check (limit 30 ps, from the port registers' own mean) now estimates clock wires as M5,
as the flow does. With the platform's 51 ohm/um, which lies far above every layer that clock nets route
on, it read T17c's chains and long branch wires 50 to 80 ps apart. On S8's tree the M5 estimate came
within 5 ps rms (at most 15 ps) of the routed arrivals and the platform's within 12 ps rms (up to 39 ps).
The check still fails the slice without a tree and with a port register behind four extra buffers
(72.3 ps). The worst registers left are ``u_drain_port.dr_stripe[3]`` at SS and ``dr_valid`` at FF,
which sit alone at the ends of the drain port's groups.

What is open
------------

- Nothing was routed. The 25% margin rests on S8's ratio of routed to estimated slew, and the skew on
  the M5 estimate, which has not yet been compared with a routed top.
- The insertion delay at the top rose by 170 ps at SS (the clock's mean, 740 to 913 ps), since the root
  stands behind its chain. The OCV derates act on that longer path between branches.
- The stage takes 47.7 minutes against 6.5, most of it in the timed trials of the AHB's 23 groups and
  of the drain port's leaves.
- Buffer inputs inside both trees still read up to 237 ps (top) and 255 ps (slice) at SS, on long upper
  nets and the root repeater chain. Sign-off judges clock pins only, but more of these pins are over 60 ps
  than before the change (at SS, top 132 to 327 on the flow's estimate, slice 314 to 547 with the
  platform's clock wires).
- The slice's hold at FF ends 3.2 ps short on one endpoint after the stage's repair, against +4.9 ps
  before. The slice's routed port-register figure (S8: 30.8 ps) was not measured again.
- The eviction capture gate now comes about 70 ps earlier against the mean, and its enable from
  ``ev_valid`` keeps 13.2 ps of setup slack at SS after the stage's repair (main: 75.3 ps). Run T11 lost
  up to 90 ps on gate enables between the tree and global route, so this path is the first to read
  there.
