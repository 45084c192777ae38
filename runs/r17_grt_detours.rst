Run R17: buffers along detoured nets at global route
=====================================================

Run R17 takes run R15's tree database (``4_cts.odb``: R14's placement, the
tree of ``2e15345``) and runs the flow of ``3cad3bb`` from the global route
on: the stage as in R15, then ``flow/grt_detours.tcl`` after the stage's
repairs; the ECO of ``789fbe8`` (the Vt round, then the rerouting round
with its repair off, which mends the V1 corner pairs). Build folder
``/var/cache/fillet_bcc/r18build`` (a copy of R15's with the results from
the global route on removed); the global route at 8 threads as in R15,
the detailed route and the ECO at 14.

Why
---

In R15 the global route sent nets round the Gram bank pairs that its first
route had taken across them. ``net82223`` (five pins from x = 310 to 361 um
at y = 97 to 98 um, on the two sides of bank pair 4/5) had 72 um of guide
in the stage's first route (``5_1_grt_first.odb``) and 212 um in its
result (``5_1_grt.odb``), down to y = 49 um and back; so did ``net81339``
(52 to 221 um) and ``net79228`` (90 to 217 um). The incremental routes
after ``repair_design`` and ``repair_timing`` route every net of a changed
cell again (1,543 cells resized and 5,854 buffers by the slew repair, 2,284
resized by the setup repair), and with the room over a pair taken they go
round it. After the detailed route 405 of the 466 worst-corner pins over the
slew limit lay on such nets.

Two other ways were tried on R15's stage result first:

- A fresh global route of the final netlist (``global_route`` in a session
  of its own, 519 s at 4 threads): it took those nets back over the pairs
  (``net82223``: 52 um) but sent others round them: 663 nets with more
  than 80 um of guide and more than 1.5 times their pins' half perimeter
  plus 20 um (558 before), 676 pins
  over the slew limit and setup -148.3 ps with the global route's
  parasitics.
- ``read_guides`` of the stage's guides, to run the buffering in a session
  of its own: the command does not give the global route's parasitics
  (GRT-0008), so the buffering has to run inside the stage.

``flow/grt_detours.tcl`` was first tried on that fresh route of R15's result
(in a session that had placed nothing, ``insert_buffer`` stopped on a
floating-point exception in the placer's ``pointOffMacro``, so the script
runs a detailed placement first): three rounds took 398 pins over the limit
to 34, 28 of them on paths that were not detoured, hence the final
``repair_design``.

The global route
----------------

Up to the hook the stage repeats R15's (8 threads): 1,667,556 um after the
first route (787 s), 4,205 slew violations before ``repair_design``, 5,854
buffers, 979 hold buffers. Then, in the global route's parasitics:

.. code-block:: text

    grt_detours: before: 584 slew and 0 capacitance violations, setup -74.5 ps, hold 8.2 ps
    detour: 488 pins over the slew limit, 431 on detoured routes, 673 buffers along them, 57 pins left to the resizer
    grt_detours: after round 1: 156 slew and 0 capacitance violations, setup -119.7 ps, hold 8.2 ps
    detour: 129 pins over the slew limit, 91 on detoured routes, 122 buffers along them, 38 pins left to the resizer
    grt_detours: after round 2: 31 slew and 0 capacitance violations, setup -124.2 ps, hold 8.2 ps
    detour: 27 pins over the slew limit, 3 on detoured routes, 4 buffers along them, 24 pins left to the resizer
    grt_detours: after round 3: 27 slew and 0 capacitance violations, setup -124.2 ps, hold 8.2 ps
    grt_detours: after repair_design: 0 slew and 0 capacitance violations, setup -124.2 ps, hold 8.2 ps

799 detour buffers and 21 from the last ``repair_design`` (12 nets); the
hook took 1,667 s, the stage 2 h 44 min (R15: 2 h 10 min). The slew misses
of the global route's reading are gone, and setup lost 49.7 ps in that
reading: the first round's buffers did it (-74.5 to -119.7 ps), and the
stage repairs no setup after the hook. Which paths lost it was not read.
