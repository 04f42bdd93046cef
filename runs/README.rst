Layout runs
===========

Every layout run that decided something has a row here and a record beside
this file. Figures come from ``make report``, which times the placed layout at
the slow corner in the functional mode with ideal clocks, the committed SDC's
5 % derate and 0.25 ns setup uncertainty, and wires estimated from placement.

.. csv-table::
   :file: runs.csv
   :header-rows: 1

The columns are read as follows.

* Setup WNS is the worst setup slack over all endpoints, positive when met.
  Hold is the worst hold slack at the fast corner, with ideal clocks, so it
  says little before the clock tree is built.
* Overflow is the sum of demand over capacity on the gcell edges of a trial
  global route of the placed layout, which is not saved. Nets with more than
  100 pins (the clocks, which have no tree yet) are left out of it.
* DRC count stays empty until a run reaches detailed routing.
* Utilization is standard cells and macros over the core after repair.
* Static drop is the worse of VDD and VSS, at the typical corner with an
  input activity of 0.15 and the supplies fed where the chip's TopMetal2
  straps would cross the block's TopMetal1 straps (every 75.6 um).

The netlist column names the commit whose RTL was synthesized and the
``FILL_LEVELS`` value it was built with.

Rows from r01 on are routed layouts, built by ``make gds``. They read as
follows.

* Setup WNS and hold are the figures of the sign-off command's slack check
  (``--only slack,electrical``) on the routed DEF, with extracted parasitics
  in both modes at every corner. TNS is the flow's own, on its extracted
  wires.
* Overflow is that of the global route after its repairs, over the adjusted
  capacity of every layer, with every net routed, clocks included.
* DRC count is the number of the router's rule violations after fill.
* Cell area and utilization leave fill out and count the port, clock and
  repair buffers.
* The static drop was not run on these layouts.

Rows f01 and f02 are whole sign-off runs. Setup WNS and hold of f01 are the
flow's own on its extracted wires, because f01 was stopped before it printed
its figures, and those of f02 are the sign-off command's. Their static drop
is the sign-off command's, with the workload's activity, fed where the chip's
TopMetal2 straps would cross the block's TopMetal1 straps (f02), or over every
TopMetal1 pin shape (f01).

``signoff.csv`` is written by the sign-off command's ``--record`` option
(``make signoff SIGNOFF_ARGS=--record``), and its ``record`` check compares
later runs with it. Runs f03 and f05 wrote it before f07.

``f06_closure.rst`` takes the paths that set the slack from the timing
reports of whole sign-off run f06 (``make closure-paths``), and times the two
one-cycle loops on its routed layout (``make loops``).

Row e01 is the kit-update ECO (``make eco``) on the frozen layout of f06.
Its setup WNS and hold are sign-off's with the kit update's views (1.12 times
the capacitance of Metal1 to Metal5 and the updated Liberty). The ECO routes
only the changed nets, so it has no overflow figure of its own. Its record
gives the frozen layout's figures under the updated kit as well.

Row f07 is the whole sign-off of both databases. Where a column holds two
figures, the first is the frozen database's and the second the ECO's.
``signoff.csv`` holds the main figures of f07 for both configurations,
``kangaroo_bre`` and ``kangaroo_bre_eco``.

Row e02 is ``make eco`` on the frozen layout of a rebuild of release 1.1,
after the ECO's timer was given sign-off's via resistance and corner
capacitance. Only sign-off's slack check ran on it. Its setup WNS and hold
are sign-off's, and its cell area and utilization are the ECO's own.

Rows g01 to g10 are trials of the 133 MHz grade (``make GRADE=133``), built
on the kit update's views. Their setup WNS, TNS and hold are the flow's own
timer's at the stage reached (the global route's estimate, or the flow's
extraction after routing), and the stage column gives sign-off's slack check
where one ran. Static drop is the placement estimate of g01 and sign-off's
for g09. ``g01_g09_speed_grade_trials.rst`` tells what each trial decided,
and ``g09_closure.rst`` holds the grade's worst paths, loops and SRAM leads
from run f11's sign-off. g10 is described in the f11 record.

Row f11 is the rebuild of the 120 MHz databases from the RTL of commit
b6abde3 and the whole sign-off of all three configurations with
``--record`` in the project's folder. Where a column holds three figures they
are the frozen database's, the ECO's and the 133 MHz grade's, and all three
are sign-off's. ``signoff.csv`` holds the main figures of f11 for
``kangaroo_bre``, ``kangaroo_bre_eco`` and ``kangaroo_bre_133``.

Row f12 is the release run of release 1.2, ``make release`` in a clean clone
of commit 7a795ff; its layouts are f11's, byte for byte.

Row f13 is the release run of release 1.2.1 and row f14 that of release 1.3,
each ``make release`` in a clean clone of the release commit (6fb1919 and
e6fa86d). Their 128-level layouts are f11's, byte for byte. Where a column of
f14 holds four figures, the fourth is the 320-level derivative's, whose
layout is run d09's. Rows d01 to d11 are the derivative's trials and
sign-offs, recorded in ``d01_derivative_floorplan.rst`` and
``d10_closure.rst``.

Row e03 is revision 1: ``make rev1`` on the kit-update database of release
1.3 and its whole sign-off with ``--record``. Its figures are sign-off's, with
the kit update's views. The ECO routes only the changed nets, so it has no
overflow figure of its own.

Row f15 is the release run of release 1.4, ``make release`` in a clean clone
of commit 433288a. Its four released layouts are f14's and revision 1's is
e03's, byte for byte; where a column holds five figures, the fifth is
revision 1's.

Row h01 holds the routed layouts of the RTL mended after release 1.4, built
in the project's build folder: where a column holds five figures, they are
the frozen layout's, the kit update's ECO, the 133 MHz grade's, the
derivative's and revision 1's. Its figures are the flow's own timing at the
slow corner in both modes, and its cell area and utilization those of
``make gds``'s final step.

Row h02 is the whole sign-off of the mended RTL from a clean clone, with the
record option. Its five figures are ordered as in row h01 and are
sign-off's, except overflow, cell area and utilization, which are the
flow's. The 133 MHz grade's figures are those of its second build.
