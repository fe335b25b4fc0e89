Slice floorplan and placement
=============================

The slice is placed by ``make place-slice``, which runs the stages in ``flow/pnr`` and ``flow/py`` on
the synthesized netlist and ``constraints/esu_slice_func.sdc``, at the slow corner (SS, LVT and SLVT
Liberty, the SRAMs' typical view derated by the SDC). Each stage writes its own database
(``2_floorplan.odb``, ``3_pdn.odb``, ``4_place.odb`` under ``build/esu_slice``).

Floorplan
---------

Bank 4g+k holds bits 128k+127:128k of group g, so banks k and k+4 carry the same 128-bit lane of the
write, read and drain buses. Each lane is a pair of banks whose pins face one shared 10 um channel
(bank k mirrored, bank k+4 upright). The four lanes stand side by side along the south edge, flush
with it, then the pending map with its own 6 um channel, then a 20 um strip for the control logic.
The channels are hard placement blockages and lose their rows, since rows under 14 um would get no
tap. The width follows from that row of macros (196.5 um, plus the strip), and the height from the
measured standard-cell area at 54% of the free area.

=============================  ===================  =====================
figure                         plan                 run 5
=============================  ===================  =====================
standard cells (synthesis)     24,000               50,750 (8,366 um2)
core                           about 217 x 132 um   216.864 x 144.180 um
die                                                 217.728 x 145.260 um
logic band above the banks                          60.2 um
utilization at floorplan       54%                  54.3% (cells and taps)
=============================  ===================  =====================

Pins sit on the north edge only, on M3 and M5 alternately, each at least two tracks from its
neighbour on the same layer (1,821 pins). Above each lane come that lane's bits of the three data
buses, bit by bit (``wr_data[i]``, ``rd_data[i]``, ``drn_data[i]``, with each byte's ``wr_mask``
bit after it). The drain status (``drn_valid``, ``drn_beat``, ``drn_last``, ``drn_crc``) comes first
at the west end, since it travels with the drain data to the drain output stage at the spine's west
end. Clock, reset and the test enables enter between lanes 1 and 2. The commands, checks, lookups,
BIST and scan ports fill the east end, which faces the hub in every slice placement.

The grid has M1 and M2 followpins, M5 straps (0.12 um, 2.16 um pitch) over the logic and over the
SRAMs, whose M4 supply stripes they cross, and M6 straps (0.288 um, 4.32 um pitch) that are the
slice's supply pins. Taps are ``TAPCELL_ASAP7_75t_R`` at a 25 um checkerboard, and
``signoff run --early`` passed the tap rule on every placed cell.

Placement runs
--------------

The first placement (global placement, electrical repair, detailed placement) missed the clock by
468 ps. Two causes showed in the report: the BIST read check compared all 128 bits of a bank in the
cycle after the SRAM read, and the synchronous reset fanned out from the ``rst_n`` port to every
flop within the 279 ps that the port budget leaves::

    Startpoint: u_bist.ram_expect_bit_reg
    Endpoint: u_bank1.bist_error_reg
                                   -468.08   slack (VIOLATED)
    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_drain/drn_data[369]_reg
                                   -224.87   slack (VIOLATED)

We added a buffer at every port and a setup repair after global placement. The RTL then registered
the slice's reset on entry and split the BIST check into byte compares. What was left was the
broadcast of the BIST expected bit from ``u_bist`` to the byte compares in all nine wrappers, 22
endpoints in ``u_bank1``, which a setup repair on the legal placement closed.

Two nets were found unbuffered after run 3: ``scan_en`` to 12,157 scan enables and ``bist_mode`` to
the SRAM input multiplexers. The functional SDC holds both at 0, and repair leaves constant nets
alone, so the flow now lifts that case analysis for its electrical repair only (``held_ports`` in the
settings). Before that, the worst scan enable had a slew of 127 ns::

    u_pending/lookup_row[11]_reg/SE       320.00 127151.35 -126831.35 (VIOLATED)

=====  ========================================  ==========  ============  ===========  ===========
run    change                                    WNS (ps)    TNS (ps)      utilization  HPWL (um)
=====  ========================================  ==========  ============  ===========  ===========
1      placement and electrical repair           -468        -229,321      54.3%        471,549
2      port buffers, setup repair                -64         -56,311       55.3%        478,764
3      slice reset registered, byte compares     -175        -287          54.5%        475,096
4      repair on legal placement, held nets      +4.8        0             56.1%        487,456
5      same flow, netlist of 50,750 cells        -25.3       -1,109        56.3%        484,834
=====  ========================================  ==========  ============  ===========  ===========

Runs 1 and 2 were on the netlist of 49,285 cells, runs 3 and 4 on that of 50,938, run 5 on that of
50,750 (12,294 flops). Utilization counts cells and taps over the free row area.

In run 5 the worst paths start at ``drn_pop``, which the drain logic uses in the cycle it arrives
instead of registering it on entry, so four gates and the CRC register's input multiplexer share the
279 ps that the spine budget leaves::

    Startpoint: drn_pop (input port clocked by clk)
    Endpoint: u_drain/drn_crc[8]_reg
                                    -25.30   slack (VIOLATED)

This is within the placement target of about -45 ps, and registering ``drn_pop`` on entry would
remove it. One slew violation is left (553 ps against 320 ps on ``_12846_/A``), for the repair after
the clock tree.

Checks and what was not run
---------------------------

``make check-floorplan`` holds the placed slice to its utilization, keep-outs, pin edge and layers,
SRAM orientation, the eight scan chains (stitched by location after global placement, 1,536 or 1,537
flops each) and its routing layers. It rejected a spoiled copy of the database (bank 0 turned away
from its channel, ``rd_data[0]`` moved to the south edge, a cell moved into a channel and one scan
input opened)::

    FAIL  no standard cell in a channel, blockage or macro halo (1 not, for example _05740_)
    FAIL  u_bank0.u_macro (R0) has its pins on the west edge, facing a 10.0 um channel
    FAIL  every slice pin on the north edge (1 not, for example rd_data[0])
    FAIL  scan chain 5 runs from scan_in[5] to scan_out[5] (18 flops)

Clocks are ideal and parasitics are estimated (``set_wire_rc``, clock wires as M5). No global route
was run, so overflow in the pin channels is not known yet. The abstract and the timing views for the
top come from this placement, with a trial clock tree that is not saved (about 350 to 460 ps of
insertion at SS), so the top's figures that rest on them are estimates.
