RTL freeze
==========

The RTL is frozen at the content of ``rtl/`` as of commit a4da313 (CRC tree,
registered CPU bus, result buffer write enable off ``res_ready``), with
``WALK_CONTEXTS`` = 8 and 16 result credits. From here on an RTL change needs a
reason from a report, a review finding or a failing test, and the change's
commit names it.

What the freeze rests on
------------------------

- The whole sign-off on the first routed database (:doc:`route_first`) found
  no miss whose cause lies in the RTL. Its misses were hold at the inputs of
  two macros whose clock taps hung on a long wire, data and clock slew, and
  shapes in the power grid and at the stacked macros, all of them physical.
- Function: the bench, coverage and both mutant draws pass in CI
  (:doc:`bench_first`). Coverage is 100% of lines and 100% of branches against
  the bar of 90%, with no exclusion. The survivors of the draws are listed in
  :doc:`bench_first` without a test yet.
- The review findings that need an RTL fix (R1 to R4, R8, R9, R12, S1 and S2)
  are in the RTL, each covered by the bench runs that the design review table
  names.

Outline fixed at freeze
-----------------------

The flow's synthesis of the frozen RTL measured 4,951.7 um2 of standard cells,
7,831 flops whose scan twins add 570.9 um2, and 18,242.3 um2 of macros. At 52%
starting utilization and a 4.5:1 strip this gives a core of 450.576 x 101.520 um
and a die of 454.896 x 105.840 um, at 51.95%. ``flow/floorplan.py`` now keeps
this outline whatever the netlist and stops if a netlist would start above 54%.
The derivation is in the plan's Outline section. The floorplan written from the
frozen outline is the same, file for file, as the one derived from the netlist.
