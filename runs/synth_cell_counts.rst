First cell counts
=================

We synthesized the slice alone at three sizes of the in-flight allocation table, and the top with the
slice as a black box. Both levels map to the slow-corner ASAP7 Liberty, LVT first with SLVT allowed,
every flop as ``SDFHx1``, with Yosys's delay-driven ABC script at 909 ps. The table was made by::

    make -j4 synth-counts THREADS=2

which runs the slice with ``ALLOC_ENTRIES`` overridden on the Yosys command line (the RTL keeps its
default of 12) and prints ``build/synth_counts/cell_counts.txt``. Cells are every kit cell, logic
leaves out buffers and ties, and macros are counted apart.

==========================  =====  =====  =====  =====  ======  ======
netlist                     cells  logic  flops  async  macros  SLVT %
==========================  =====  =====  =====  =====  ======  ======
esu_slice/ALLOC_ENTRIES=8   49244  45343  11950  0      9       6.1
esu_slice/ALLOC_ENTRIES=12  50477  46398  12084  0      9       6.3
esu_slice/ALLOC_ENTRIES=16  51857  47615  12217  0      9       6.5
esu                         40998  37422  11837  8      2       10.6
==========================  =====  =====  =====  =====  ======  ======

Where the slice goes
--------------------

The slice is twice the specification's estimate of 24,000 cells, and the table size moves it by only
about 330 cells an entry, so no setting of ``ALLOC_ENTRIES`` within 8 to 16 brings it near the
estimate. Eight entries come nearest (49,244), but the setting is a question of throughput, and we
left the RTL default alone. The size is in storage that the architecture asks for:

===================================  ======  =====
module                               cells   flops
===================================  ======  =====
write groups (two, reorder buffers)  16,532  5,814
drain, without its CRC               10,723  3,511
512-bit CRC-32                       5,202   0
pending map and sweep                5,491   634
slot table                           3,921   557
slice top level                      8,608   1,568
===================================  ======  =====

- The reorder buffers (four beats of 512 bits and their masks per group) and the drain output FIFO
  (four beats) hold about 9,300 flops, each with its input multiplexer.
- ``SDFHx1`` has only QN, so every flop whose output goes to another flop, a port or a multiplexer
  that ABC cannot invert needs an inverter. That costs about 4,300 cells in the slice and 9,600 at the
  top (5,100 of them in the command queue's 512-bit entries).
- The slice netlist stays well inside the sign-off ceiling (1.5 times 48,000 logic cells).

The top, at 40,998 cells, is 2.5 times its own estimate of 16,000 and above the 32,000 of the limits
file, although its logic (37,422) stays inside the 1.5 times allowance. The command queue alone has
15,900 cells, most of them its twelve 512-bit data entries.

Asynchronous flops
------------------

The eight scan-less flops with an asynchronous clear are all in reset synchronizers: ``u_reset_sync``,
``u_hreset_sync``, and the two that catch each reset in the other domain, ``u_regs.u_core_reset_catch``
and ``u_regs.u_ahb_reset_catch`` (``stage1_reg`` and ``stage2_reg`` in each). Synthesis fails if such
a flop turns up in any other module.

What is not settled
-------------------

- Timing. We made no placement. The adder map is off and the generic ABC pass before mapping is
  skipped, as other ASAP7 blocks of this size closed faster that way. The choice between Yosys's delay
  script (the default here) and the ``map`` based script (``SYNTH_ABC_SCRIPT``), which on such blocks
  bought timing with much more area, is to be made on the slack after placement. The ``map`` script
  gave 54,714 cells for the slice (8% more).
- The SLVT share will move when timing repair swaps cells, and is to be measured again on the placed
  design.
- The RTL was still changing while these runs were made, so the figures are for the state of the
  files at that time and will be taken again at RTL freeze.
