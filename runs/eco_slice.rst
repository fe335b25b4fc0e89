Slice ECO stage
===============

The ECO stage mends the last sign-off misses of a routed slice at their own pins, on the routed database,
and the final stage fills and streams its result. ``make eco-slice`` runs four sessions, the stage twice:

=============  ====================  ==============================================================
stage          script                what it does
=============  ====================  ==============================================================
5_3_extract    ``extract.tcl``       extraction of ``5_3_droute.odb`` with the kit's via resistances
5_4_eco        ``eco.tcl``           the edits, legalization and the route of the changed nets
5_4_extract    ``extract.tcl``       extraction of ``5_4_eco.odb`` (``EXTRACT_IN``)
5_5_eco        ``eco.tcl``           the same stage again on that extraction (``ECO_IN``,
                                     ``ECO_OUT``); the final stage reads its result (``FINAL_IN``)
=============  ====================  ==============================================================

The first pass judges its own changes on estimated wires; the second reads them routed and extracted. In
run S13 the first pass missed a hold of -4.8 ps at FF that the second pass of run S14 found and mended
(records "Run S13" and "Run S14"). A pass that changes nothing routes nothing. The top runs one pass.

Its settings are in ``flow/pnr/settings/eco_slice.tcl`` (``eco_top.tcl`` at the top). ``ECO_SPEF`` names
sign-off's SPEF of the same database in place of the extraction stage's.

Why the stage failed on S4
--------------------------

The fourth pass's ECO stage (record "Slice clock tree, routing and first sign-off", fourth pass) added 297
cells, took the wires off 2,814 nets and called the router, whose first pass ended with 1.9 million markers
before the session crashed::

    2814 nets routed again
        Completing 100% with 1917204 violations.
    Error2: bp.y() >= ep.y()( 204237 29205 ) ( 204237 29205 )
    Error: checkConnectivity break, net chk_page[14]

The stage had run ``extract_parasitics`` in its own session before the edits. The extractor rewrites the
wire of every net and drops the router's patches (sign-off's help, section "routing"). On S8's
routed database, one extraction changed the wire of all 67,724 signal nets (``_00000_`` went from 118 wire
entries to 22). The router keeps the wire of every net that still has one, so it took these rewritten wires as
fixed routing. Their zero-length segments gave the ``Error2`` lines, 7,840 nets were broken, and the markers
came from wires that no longer matched their pins.

A second fault made the change far larger than the edits. The list of unchanged cells held only those
``PLACED`` at the start, so the nine SRAMs (``FIRM``) counted as changed and every SRAM net lost its wire: 2,814
nets for about 300 new cells.

The stage now reads an extraction written by a session of its own, and reroutes a net only if its pins, or a
cell on it, changed.

The stage
---------

- The routed database is read with its wires estimated first and the extraction read over them, so that the
  nets an edit changes are estimated again and the others keep their extracted values. The extraction stage's
  SPEF equals sign-off's net by net on S8 (total capacitance and resistance of all 67,724 nets).
- Clock pins over 57 ps at typical (sign-off's limit is 60) are found by their driver. Where the far pins
  are late because the wire is long, the driver gets a copy at the same level, fed from its input net and
  placed among the registers nearer the late pins. Buffers below the driver stay on it.
- Hold cells within four gates before an endpoint under the setup margin take the fastest hold cell that keeps
  the hold margin on every path through them (run S12's worst setup paths passed an 80 ps hold cell with
  50 ps of hold to spare). A cell swapped to a master of the same footprint (another Vt) keeps its nets'
  wires and their extraction, and the extraction is read again after each round of setup repair.
- ``repair_design`` at the stage's 10% slew margin, ``repair_timing -setup`` to the stage's setup margin at SS (8 ps at the slice)
  with the hold cells kept, and a cell in front of the pin of each endpoint under the hold margin at FF, 10 ps at the slice (``BUFx2`` first, then the delay
  cells, the smallest that mends hold while setup keeps its margin; three rounds).
- Unchanged cells are locked around ``detailed_placement``. The nets whose pins or cells changed, and those of
  the routing stage's last markers, lose their wires, ``global_route -end_incremental`` routes them, and
  ``detailed_route`` runs up to eleven passes. A DRT-1231 on a net that was not touched takes that net's wire
  too and starts the route again (it did not occur here). With nothing changed the route is skipped.

The database's edits leave the parasitic estimator in a state that no repair command accepts (EST-0104), so
after the clock split every net is estimated and the extraction is read again. The split nets then keep their
old extracted wire (STA-1651 names the pins that moved off them) and the copies' input pins have no wire, so
the moved registers read a few ps early until the ECO is routed.

Runs E1 and E2: the stage on S8
-------------------------------

S8's routed database (record "Slice clock tree, routing and first sign-off", run S8), four threads. E1 read
sign-off's SPEF (``ECO_SPEF``) with the stage of commit aebb933, whose hold cells were named differently. E2 is
``make route-slice views-slice`` with the stage of commit 836e1f2, on the extraction stage's SPEF. Both read
sign-off's figures exactly (setup -4.7 ps at SS, hold -2.6 ps at FF where sign-off read -2.4), made the same
edits and gave the same sign-off figures to the last digit. The stage reads the SDC after the extraction, so its
port budgets count from sign-off's reference register.

=================================================  ================================================
edit                                               cells
=================================================  ================================================
clock drivers split                                3 (``g_group[1]`` entry 2 leaf 25, 18 of 20
                                                   registers; ``clk_regs`` level 4, the lone
                                                   ``u_bank1.byte_ones[2]``; ``g_fifo[0]`` leaf 7,
                                                   2 of 20)
slew repair                                        10 buffers on 7 nets (``net4821`` and ``net5360``,
                                                   96 and 104 loads, among them)
setup repair                                       1 Vt swap (``g_group[1].u_writes/_08972_`` to SLVT)
cells at endpoint pins for hold                    26 (21 ``BUFx2``, 4 ``HB2xp67``, 1 ``HB4xp67``)
=================================================  ================================================

The clock split made the moved registers earlier, which cost hold on the paths they launch (the
``write_data`` registers of ``g_group[1]`` down to -9 ps on estimates), and the hold step mended those with
the others. 40 cells were new, resized or moved and 82 nets were routed again (E2)::

    40 cells new, resized or moved; 82 nets routed again
    [INFO DRT-0199]   Number of violations = 732.     (pass 0)
    [INFO DRT-0199]   Number of violations = 0.        (pass 4)
    router DRC markers: 0
    stage 5_4_eco: 46.1 min on 4 threads

Passes 0 to 2 keep every routed net fixed. The first two still walk the whole die, 16 minutes each, with
the router at 25 to 26 GB.

=========================================  ==================  ==================
step (four threads)                        E1                  E2
=========================================  ==================  ==================
extraction                                 about 4 min         E1's, unchanged
ECO stage                                  46.5 min            46.1 min
final stage, GDS and views                 4.8 min             4.7 min
sign-off (``-j 4``)                        29.8 min            28.1 min
peak memory of the make                    27.1 GB             26.7 GB
=========================================  ==================  ==================

Sign-off
~~~~~~~~

``signoff run signoff/esu_slice.toml -j 4`` on the ECO's final database, E2 as E1::

    SIGNOFF FAIL esu_slice (not signed off): 26 passed; failed: slack, clocks, electrical

Each of the three fails only on its pending row, which has nothing left to excuse (``nothing fails under the
pending row``). Every other item of the three passes.

=================================  ==========================================  ==========================================
item                               S8                                          E1 and E2 (ECO on S8)
=================================  ==========================================  ==========================================
setup at SS                        -4.7 ps (``u_reads.stream_active`` into     +3.1 ps (same start, ``wd_in[29]``)
                                   ``u_bank7`` ``wd_in[27]``)
hold                               -2.4 ps at FF (2, ``chk_valid``)            +4.5 ps at FF (``u_pending/lookup_row``
                                                                               shift path)
clock-pin slew at TT               70.2 ps on 6 of 12,296 pins                 56.7 ps, none over
                                                                               (``u_drain/g_fifo[1].data_q[12]``)
signal slew                        10 pins at SS (322.5 ps), 38 at FF          none over (281.1 ps at SS, 266.3 at FF)
port-register skew at SS           38.9 ps against 45.5                        38.4 ps
router markers, DRC, LVS           0, pass, pass                               0, pass, pass
placed cells, cell area            65,934, 10,187.2 um2                        65,973, 10,192.4 um2
power on the workload, IR          78.10 mW, 0.153%                            78.12 mW, 0.153%
mutants                            28 of 30                                    28 of 30
=================================  ==========================================  ==========================================

The project's own checks on E2: scan shift through all 8 chains and the SLVT share (4.08%) pass, IR at 1.25
times peak 0.191% passes (an estimate), and the port-register skew check still fails at 30.9 ps against 30
(S8 30.8), which the stage does not address.

The final stage's own report reads setup -2.5 ps at SS on ``wr_data[422]``, which sign-off meets. That stage
reads the SDC on placement estimates with SS and FF loaded, and its reference register
(``g_group[0].u_writes/g_entry[3].data_q[49]``, 357.5 ps) lies 28 ps after sign-off's at SS
(``u_pending/entry_page[5]``, 329.0 ps), so its input budgets are tighter than sign-off's.

Open
~~~~

- The setup and hold margins left are small (3.1 and 4.5 ps), the stage's own margins of 3 ps.
- The three slice rows of the pending list are stale once this database is the slice's.
- The routing stage's report of S8 had no marker, so the rerouting of marker nets was not exercised.
- At the top the stage was run on T16's routed database up to the incremental global route (22 minutes,
  6.6 GB): 15 clock drivers split, 907 slew buffers, 701 cells resized for setup (-151.8 to -78.8 ps at SS on
  estimates) and 13 hold cells. Hold at FF read -19.7 ps after the edits. Before them the worst hold misses
  were at output ports (``lk_rd_data``, -3.9 ps) and the ``hwdata`` registers (-11.6 ps), and the hold step
  found no endpoint left but ports in its last round, which it does not reach. The detailed route was not
  run, so the top's ECO is untested past global routing.
