Run 21: release 1.0.1
=====================

The release run of release 1.0.1. A clean clone of commit c79d510 with an
empty build directory, four threads throughout. ``make signoff`` ran with the
release bars, then ``make handoff`` and ``make handoff-bad`` on the same
database. Sign-off gave SIGNOFF PASS, every check of our own passed in the
same ``make signoff``, and every read-back of the hand-off passed.

.. code-block:: text

   23:54:43 start release run at c79d510
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS solano_tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   chains: 16 passed, 0 failed
   floorplan check: rules chains, gates, keepouts, layers, macros, outline, pins, regions, utilization
   pass  start_up
   equiv-offset: lane 2: equivalent (exit 0), 142 registers paired, 18 outputs, 0.8 s
   01:17:50 make signoff exit 0
   handoff check: 35 passed, 0 failed
   top route route: 5 passed, 0 failed
   top route open_global: 3 passed, 0 failed
   top route front_end_overlap: 1 passed, 0 failed
   01:21:08 make handoff exit 0
   01:26:06 make handoff-bad exit 0

What was run
------------

#. ``make signoff SIGNOFF_ARGS=--release`` from the empty build directory.
   It built everything from synthesis to GDS, ran the whole sign-off run
   with the release bars against the committed record (run 19's), and then
   the project's own checks.
#. ``make handoff`` on the same database: the eight layout sessions, the
   trunk plan, the read-back of every view (35 items), and the scratch top
   (the router's route, OpenROAD's global route with the block one row
   higher, and the front-end flops legalized twice).
#. ``make handoff-bad``: the nine planted faults of the views and the two of
   the scratch top were each reported.

The layout did not change, so no record run was made. The sign-off figures
equal the committed record, which run 19 wrote.

Time taken
----------

=====================================================  =========================
part                                                   wall time
=====================================================  =========================
synthesis to GDS (23:54:43 to 00:03:53)                9 min 10 s
sign-off run with the release bars                     72 min 33 s
own checks after it (scan shift to final timing)       1 min 22 s
hand-off, all sessions, read-back and scratch top      3 min 18 s
``make handoff-bad``                                   4 min 58 s
=====================================================  =========================

The run table gives 4,987 s, the whole ``make signoff``. The GDS read-back
against the abstract takes about 90 s of the hand-off.

Figures against run 19
----------------------

Every input of a layout stage is that of release 1.0, so the final DEF, the
netlist, the SPEF and the timing models hash the same as run 19's. The
GDS differs only in the dates of its header and cells (KLayout's layout
comparison finds the two equal). Every figure of sign-off's report equals
run 19's to the last digit, and the record check passed on all 16 items (14 figures).

==============================  =====================  =====================
Figure (sign-off unless noted)  Run 19 (ec06496)       Run 21 (c79d510)
==============================  =====================  =====================
Setup slack SS                  +58.3 ps               +58.3 ps
Hold slack func, SS / TT / FF   +31.4 / +19.0 / +10.5  +31.4 / +19.0 / +10.5
Hold slack shift, SS / TT / FF  +31.4 / +19.0 / +10.5  +31.4 / +19.0 / +10.5
Cell area                       8,887.9 um2            8,887.9 um2
Placed cells                    60,660                 60,660
Wire length / vias              471,144 um / 586,970   471,144 um / 586,970
Router violations               0                      0
IR drop, VDD / VSS              0.91% / 1.73%          0.91% / 1.73%
Power, workload at TT           30.6 mW                30.6 mW
DRC stock markers (76 windows)  61,864                 61,864
Coverage, lines / branches      100% / 99.73%          100% / 99.73%
Mutants, all / control          30 of 30 / 16 of 20    30 of 30 / 16 of 20
Insertion SS / FF (our script)  302.2 / 180.3 ps       302.2 / 180.3 ps
Skew SS / FF (our script)       36.8 / 20.0 ps         36.8 / 20.0 ps
==============================  =====================  =====================

The flow's final timing against sign-off gave run 19's table, with the same
three setup differences over 3 ps (``func`` SS -4.1 ps, TT -26.0 and FF
-20.9 ps at ``stat_done``).

Hand-off
--------

The abstract is the new one of run 20: 367 obstruction rectangles, open
around each of the 123 signal pins and over the 48 supply shapes, nothing
above M9. The rest of the views are byte for byte those of run 19, and the
model and SPEF read-backs gave run 19's lines, the reset figures of row H1
among them. New in this release:

- The GDS against the abstract: 3,433,422 shapes on M1 to M9, none outside
  the L, none outside the obstructions and pins of its layer, and all 46
  layer and datatype pairs clear of the notch.
- The scratch top with the block at (57.6, 57.6): the router's global route
  without overflow and its detailed route without violation, 123 of 123
  nets traced from port to pin, 24 VDD and 24 VSS shapes free.
- OpenROAD's global route with the block at (57.6, 57.87): no overflow.
- 66 front-end flops: none in the notch with the abstract as it is, 66 of
  66 in the notch and legal with the L on an overlap layer.

Sign-off's own equivalence check leaves 40 of its 27,157 compare points to
random cycles, as in run 19. The README had given 38 since an earlier run.

Not checked or only estimated
-----------------------------

These stand as in run 19:

- The DRC deck ran on 76 of the die's 378 windows.
- The SRAM figures rest on typical views.
- The scratch top was not timed with the SoC's wiring and had no DRC beyond
  the detailed router's checks, and its front-end flops were placed, not
  routed.
