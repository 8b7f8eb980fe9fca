ir-01: the macro grid with M5 straps, tried on route-03's final block
=====================================================================

``signoff-02`` measured a static drop of 4.49% (28.3 mV) on VDD at macro A2
and 7.62% (48.0 mV) on VSS at macro B2, against 3%; the cells' own drop was
3 to 5 mV. Each macro's supply pins are 56 horizontal M4 strips a net, and
the old macro grid joined them to the M8 straps, which run the same way,
only where a strap lay right over a strip, through stacks with one V4 and
one V5 cut.

The new macro grid (commit 3ab4b12) puts M5 straps, 0.12 um wide at a pitch
of 2.16 um, across each macro, joins them to every M4 strip they cross, and
to each M8 strap above them through stacks of four cuts a layer. To judge it
before a new layout, a scratch script took the final database of
``route-03``, removed its old macro grid shapes on M4 to M7 and V4 to V7
inside the macros (828 shapes), built the new macro grid with pdngen, and
``signoff run --only ir`` judged that database with a scratch configuration
(not committed; the signal wires were not rerouted round the new shapes, so
only the drop is meaningful)::

   drop/VDD  pass  1.369 % (at most 3), 8.62 mV at u_calendar.u_bank_c3.u_macro
   drop/VSS  pass  0.9946 % (at most 3), 6.27 mV at u_calendar.u_bank_c0.u_macro

The next layout (``route-04``) is built with this grid from the start.
