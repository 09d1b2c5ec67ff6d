.. ----------------------------------------------------------------------------
.. mutants-01-simulation-of-synthesis.rst
.. The design as Yosys reads it differed from the RTL
.. ----------------------------------------------------------------------------

================================================
Mutant run 01: the design as Yosys reads it
================================================

The first mutant check stopped before drawing any mutant::

    error run: with no mutant on, run test=workload of rob_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL, after: [416000] core cycle 375:
    unexpected beat, window 999 expects nothing

The mutant check simulates the RTL as Yosys reads it, so this was a difference
between the bench's view of the design and synthesis's view. Keeping modules out
of the mutation, one group at a time, narrowed it to ``window_update``. A unit
bench run of the window update on both readings, with every internal signal
compared, found two causes.

* The fragment-map rows sat behind RTL clock gates. In the flattened design a
  gated row captured the write-back register's value of the same edge, not the
  one before. The registers now take plain enables, and synthesis inserts the
  ``ICGx1_ASAP7_75t_L`` gates from them (165 in the slice), with the test enable
  moved to ``scan_en`` by the scan swap.
* ``frags_inserted[2*arrival +: 2] = event_frag`` and two similar writes: the
  Yosys front end reads an indexed part-select with a variable base on the
  left-hand side wrongly. A small probe of that statement alone differed in 1,403
  of 2,000 random cases, while the same write through a loop of constant selects
  did not differ. The three writes are now loops, with a comment at the first.

The second cause also means that a netlist synthesized from the first trial RTL
did not do what the bench verified. It was caught here, before any layout was
signed off, and ``equiv`` and ``rtl`` in the full sign-off run compare the final
netlist with the RTL again.

After both changes the run with no mutant passed and the draw gave, for the top:

================  =========  ==========
Bar               Required   Caught
================  =========  ==========
All modules       26 of 30   22 of 30
Control logic     14 of 20   16 of 20
================  =========  ==========

The survivors were each tied to one window, bank or queue entry of one slice,
which the workload did not reach. They call for a sweep over every window of
every slice, recorded in the run table.
