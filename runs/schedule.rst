Schedule of make signoff
========================

``make signoff`` on a clean checkout of commit a2faad3 (runs S7 and T16) took 518.5 minutes of run time
on thirteen threads, over two sittings, with ``make -j2`` as its only parallelism (record "Run T16
judged"). We took the time of every stage from the stage logs and the sign-off runs' own logs, and
planned a schedule that runs independent work side by side on the machine's 15 cores and 47 GB.

Where the time went
-------------------

Stage times are the gaps between the logs' last writes. The slice's sign-off is that of the second
sitting, which ran alone.

=======================================  ========  ========================================================
step (T16, S7, thirteen threads)         minutes   note
=======================================  ========  ========================================================
synthesis, both levels side by side      0.8
slice floorplan to power grid            1.0
slice global and detailed placement      7.7
slice clock tree                         8.4
slice global route                       16.9
slice detailed route                     71.4      router 68.4 min, 8.7 h of CPU, peak 26.4 GB
slice final stage, GDS, three views      6.5
top floorplan to power grid              1.1
top global placement                     22.9      beside the slice's sign-off (T17: 14.7)
top detailed placement                   10.8
top clock tree                           8.9
top global route                         30.5
top detailed route                       89.2      router 85.6 min, 15.5 h of CPU, peak 27.7 GB
top final stage and GDS                  16.0
slice sign-off (``-j 13``)               18.3      466 core-minutes of tool runs
top sign-off (``-j 13``)                 199.5
flat timing, two runs at a time          10.2
project checks, one after another        16.6      scan shift of the top 6.6, port skew of the top 4.5
=======================================  ========  ========================================================

The top's sign-off ends with its routing check, 3.3 hours after the start, but the check itself is
short. Its OpenROAD runs, by check:

=================  ========  ===========================================================================
check              minutes   runs
=================  ========  ===========================================================================
timing             91.7      nine timing runs of about 5 minutes, three path audits of 14.5 to 16.3
routing            44.8      27 strip checks of 1.0 to 2.3 minutes (nine strips at each of three tile sizes)
ir                 18.7      one run for each rail
grid               9.9
power              6.9
other              7.8       crossings, placement, parasitics, layout, macros
=================  ========  ===========================================================================

These 179.8 minutes never overlapped, as the span that the runs cover is also 179.8 minutes. The signoff
command starts a run on a database only while its memory estimate fits in 80% of the machine (40.5 GB),
and it expects to grow itself to 60 bytes for each byte of the database. The top's final database is
755 MB (the routed one 201 MB, the rest 2.5 million filler cells), which gives 45 GB, so every run on it
waits for the one before. The routing check waited 70 minutes between its fourth and fifth strip behind
the IR and path-audit runs. On the slice (154 MB) the runs overlap freely. More cores for the top's
sign-off therefore change little. The three tile sizes are checked only because the first found markers,
so a clean top route takes about 30 minutes off the routing check.

Planned schedule
----------------

``make signoff`` now runs three phases, each a make of its own with its own jobs and threads. Times
are estimates from the runs above. The route times are scaled from thirteen to fifteen threads by the
router's own use of them (7.7 and 10.8 threads busy on average).

=======  ============================================  ===================  =======  ==========
start    step                                          threads or cores     minutes  peak
=======  ============================================  ===================  =======  ==========
0:00     synthesis of both levels, side by side        one job each         1
0:01     slice flow to its timing views                15                   105      26.4 GB
1:46     top floorplan to global route                 15                   74
1:46     slice sign-off, beside it                     ``-j 10``            45-60
3:00     top detailed route, once the slice's          15                   78       27.7 GB
         sign-off has ended
4:18     top final stage and GDS                       15                   16
4:34     top sign-off                                  ``-j 15``            200      about 24 GB
4:34     hand-off views, beside it                     2                    10       3.7 GB
4:44     checks that read no sign-off of the top       4                    13
7:54     flat timing, six runs at once                 2 each               3.5      6 x 4.6 GB
7:54     port skew and IR checks of the top            1                    4.5
7:59     end
=======  ============================================  ===================  =======  ==========

The reasons for the order:

- The top is placed on the slice's final timing views, and its first stage already reads them to check
  its endpoints, so the slice's flow, the top's flow and the top's sign-off follow one another. The
  top's synthesis runs beside the slice's flow. Its floorplan cannot start earlier, and takes 1.1
  minutes anyway.
- The slice's sign-off runs beside the top's placement, clock tree and global route, which keep few
  cores busy after global placement. The top's detailed route waits for it, so that the route has all
  15 cores and nothing else in memory. At ``-j 10`` the slice's 466 core-minutes should end well within
  the 74 minutes. T16's global placement, beside the slice's sign-off, took 22.9 minutes against T17's
  14.7, so some of that may be lost again.
- The top's sign-off starts after the top's GDS, so it never shares the memory with the top's route.
- Beside it, the hand-off views (10 minutes on T16 and S8, 3.7 GB at most) and then the nine checks
  that read only the final databases and the slice's sign-off (the largest, the top's scan shift, took
  3.9 minutes and 4.5 GB on three threads). With the sign-off's 24 GB this stays under 30 GB.
- Flat timing reads the top's sign-off extraction, and so do the top's port-skew and IR checks. The six
  flat runs go at once: one took 3.05 minutes and 4.6 GB on T16 and S7 (``func``, slow, three threads).
- No check is left out. The checks that run after the top's sign-off are all of ``CHECK_STEPS`` that do
  not run beside it, so a new check lands there by default.

What is left
------------

The plan comes to about 8.0 hours in one sitting, or 7.5 with a clean top route, against the six hours
we aimed at. The chain slice flow, top flow, top sign-off is about 480 minutes on its own, and the
sign-off's 200 minutes do not shrink with cores, since the tool runs one OpenROAD job at a time on the
top's database. What would shorten it, none of it done here:

- A top route with no marker saves about 30 minutes of the routing check.
- A smaller final database of the top would let the tool run two jobs side by side below about 0.39 GB.
  The 2.5 million fillers are needed in the layout, though, and the kit's widest plain filler is 0.108 um.

The other way, the top's detailed route now runs up to twenty passes, which can add 15 to 30 minutes if
markers remain, as T16's did after six.

The schedule as a whole has not run. Its make logic was tried with ``make -n signoff`` and on small dry
targets only (the top's detailed route waits for the slice's sign-off in the first phase and not
otherwise; the second phase does not run the slice's sign-off again). The slice's sign-off at ``-j 10``
beside the top's placement and the sign-off's 24 GB beside the hand-off sessions are estimates.

Hand-off views
--------------

``make handoff`` writes build/handoff for both levels: the streams, the abstracts, timing models at
slow, typical and fast, the final netlists, the extraction under each corner's name and an SDC for each
mode. We built it from copies of T16's final database and S8's (the slice's views reused as the top
was built on them). The whole target took 10.0 minutes on two threads, its steps:

=====================================================  =======  ===============================================
target                                                 minutes  note
=====================================================  =======  ===============================================
slice stream, checked and copied                       0.05     eight 256x128 and one 256x64 left as references
slice abstract, timing models, netlist and extraction  0.02     copied from build/esu_slice
slice SDC, three modes                                 1.7      one session a mode
top stream, checked and copied                         0.27     four slices merged, 32 and 6 SRAM references
top timing models, one session a corner                4.5      with the abstract in the slow session, 3.7 GB
top abstract cut to the L                              0.1
top SDC, three modes                                   3.6
top netlist and extraction                             0.02
=====================================================  =======  ===============================================

The top's abstract gives the L by its obstructions. Every layer that the top uses is obstructed over the
L only, and the notch has no obstruction and no pin. A LAYER OVERLAP shape, the usual way to describe a
rectilinear block, cannot be used here, because the kit's technology LEF has no OVERLAP layer and
OpenROAD then drops the macro's whole OBS section with a warning (``ODB-0176``), as we saw on a test
macro. The abstract is
read back with the kit's technology LEF and checked (size, notch, pin count). Given the abstract as
written, with the whole square obstructed, the check failed on all 15 layers; given a top stream whose
slice cell was emptied, the stream check failed on the missing layout and on the SRAM counts.

The timing models were written without the ports' driving cells. The fast model's clock-to-output on
``ev_ready`` is 77 ps at the smallest load against 140 ps in the slow one, so no corner took another's.
Each mode's SDC is written out whole, with the registers that the port budgets count from named, and
read back in plain ``sta`` against the hand-off netlist, Liberty and extraction without a warning. The top
then reads setup -171.8 ps in ``func`` and hold +5.8 ps at slow, and the slice -4.7 ps in ``func``. The
three extraction files of a level are one extraction, since the kit has one set of rules, and sign-off's
own three are identical too.
