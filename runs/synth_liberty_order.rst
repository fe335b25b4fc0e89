ABC mapped without LVT inverters
================================

The first syntheses reported an SLVT share of 15.7% in the slice and 34.5% at the top, over the
specification's 25%. Every inverter and buffer that ABC chose was SLVT, and a trial with LVT alone
stopped in ABC::

    ABC: + &nf
    ERROR: ABC failed with status B

Cause
-----

Yosys merges the ``-liberty`` files of ``abc`` into one SCL library and caches it under the system
TMPDIR. The merge reads the files in the order given, and ABC refuses a library that holds only
inverters and buffers when it comes first (``Library with only 2 cell classes cannot be used``). With
``INVBUF`` listed first, the LVT inverters and buffers were dropped without a message. With SLVT also
listed, the SLVT ``INVBUF`` file arrived later and was kept, so all inverters became SLVT. With LVT
alone the library had no inverter at all, and ``&nf`` crashed (segmentation fault, status 0xB). The
cache key does not depend on the order of the files, so a library merged once in the wrong order is
reused by every later run on the machine.

Fix
---

- ``flow/synth/synth.tcl`` lists the ``SIMPLE`` library of each Vt before its ``INVBUF`` library.
- ``mk/synth.mk`` gives each run its own TMPDIR under its report folder, so no merge made elsewhere
  is reused.

Before and after, on the same RTL (``make synth-slice synth-top``, the "before" netlists from a copy
of the script with the old order):

============  =====  =====  ======  =============  ==============
netlist       cells  logic  SLVT %  LVT inverters  SLVT inverters
============  =====  =====  ======  =============  ==============
slice before  49285  46398  15.7    0              4332
slice after   50477  46398  6.3     4280           52
top before    39888  37125  34.5    0              9511
top after     40625  37032  10.5    9445           22
============  =====  =====  ======  =============  ==============

The logic is unchanged. The cell count rises by about 2%, all of it in buffers (2,881 before and
4,073 after in the slice). LVT alone now maps without error.

Other Yosys runs on this machine that pass the kit's Liberty with ``INVBUF`` first share the cached
library and have the same fault.
