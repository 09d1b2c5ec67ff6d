.. ----------------------------------------------------------------------------
.. slice-05-routed-repair.rst
.. Setup and slew repair on the routed slice
.. ----------------------------------------------------------------------------

========================================
Slice run 05: repair on the routed slice
========================================

Run s08 left three setup endpoints 8.6 ps short at SS and two pins 17 ps over
the slew limit, on the extracted layout only: the flow read +12.1 ps of setup on
the global route. Two repair tries on the routed database, each in a session of
its own, saw the detailed router work on every net of the slice
(``runs/slice-04-ir-drop.rst``).

1. Repair inside the routing step
=================================

``flow/scripts/eco_route.tcl`` runs at the end of the detailed-routing step
(``POST_DETAIL_ROUTE_TCL``, passed by ``flow/flow.mk``), in the same session as
the router, which then keeps its own state and routes again only what the
repair touched. The hook:

- writes the routed database as it stands (``5_2_route_before_eco.odb``);
- extracts the routed wires with the platform's rules and reads the SPEF at
  each corner (``read_spef -corner``);
- returns if setup is at least 10 ps, hold at least 5 ps and no pin is over
  the slew limit;
- otherwise runs ``repair_design`` (slew margin 10%), ``repair_timing -setup``
  (margin 10 ps) and ``repair_timing -hold`` (margin 5 ps), legalises new and
  resized cells with every other cell locked, removes the wires of every net of
  a new, resized or moved cell, routes those nets globally and in detail, and
  extracts again.

The first run of the hook (s09, first try) stopped at its first extraction
(``sta::corners`` is not a command of this OpenROAD, whose corners are scenes),
after a detailed route of 93 minutes, and the routed database was lost with it;
the hook has written the database before any change since. Its extraction and
measurement were then tried on the routed database of s08, where they read
-8.6 ps of setup, +5.0 ps of hold and two slew pins, the figures of the sign-off
run.

2. Run s09
==========

Run s09 is s08's global route routed again with the hook, at five threads
(``FLOW_CORES=5``). The route ended clean after seven passes (13,393 markers
after the first), in 93 minutes. The hook then read::

    [INFO FLW-0960] routed: setup -8.6 ps, hold 5.0 ps, 2 pins over the slew limit

and inserted 4 slew buffers, resized 38 cells (37 of them to another Vt),
swapped pins on 6 and inserted 1 hold buffer; 111 nets were routed again. The
router's passes over the changed nets took 43 minutes (1,616 markers after the
first, none after the fourth), about half the time of the full route, since
each pass still visits the whole slice. After the repair::

    [INFO FLW-0963] after the repair: setup 5.2 ps, hold 5.7 ps, 0 pins over the slew limit

3. Sign-off of s09
==================

The full ``signoff`` run of s09 passed slack and electrical, which s08 failed,
and failed three checks that s08 passed::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  routing      5 of 18 items passed
    FAIL  drc          2 of 7 items passed
    FAIL  lvs          6 of 7 items passed
    SIGNOFF FAIL rob_slice (not signed off): 24 passed; failed: routing, drc, lvs

========================  ==========  ==========
Figure                    s08         s09
========================  ==========  ==========
Setup at SS               -8.6 ps     +5.2 ps
Hold at FF                +5.0 ps     +5.7 ps
Pins over the slew limit  2           0
Router markers            0           21,535
DRC beyond stock blocks   0           7,612
Placed cells              30,798      30,803
========================  ==========  ==========

The markers are spread over the whole slice, far beyond the 111 changed nets:
15,764 M2 minimum-area rules, 2,240 M3 corner spacings, 6,879 V1 enclosures
by M2 in the deck, and four M2 shapes of the database missing from the GDS. The
router's second call in the session reported no violation, so the markers come
from what it wrote back to the database, not from what it saw. The hook is
therefore not in the flow; s08 stays the slice of record, and its setup and
slew misses stay open.

This was the third repair of the routed slice, after the two of run s08: the
first two never finished routing, and this one met timing but broke the layout.
By the rule for targets missed three times, the slice's setup and slew stay
pending with s08's figures, limited by the router's behaviour on a second call
(see signoff/pending). A route with more setup margin at the global route is
the untried way round it.
