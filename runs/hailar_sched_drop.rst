Static drop at the top
======================

The top's whole sign-off run on commit feadbbf gave a static drop of 1.96%
of its 2% share, so a few more cells would have broken it. That run put the
worst VDD point at the terminal of ``u_lane2`` (0.6866 V against 0.7 V) and
the worst VSS point at the store column (13.1 mV).

Reading the map
---------------

The sign-off ir check writes each instance terminal's voltage. Grouped by
region, the partitions, the store macros and the top's own cells were
compared over runs of the ir check alone (``--only ir``). In such a run a
partition counts no power unless its own whole run passed on the same GDS,
so the partitions' 19.13 mW each was given for the probes as a
``macro_mw.sched_lane`` entry of a scratch copy of the configuration,
never committed.

=====================================  ==========  ==========  ==========
Worst drop, % of 0.7 V                 Partitions  Store       Top cells
=====================================  ==========  ==========  ==========
after the hold changes, no partition   0.02        1.83 (VSS)  0.84
power
store macros' own M5 and M6 straps,    0.05        1.23 (VSS)  0.74
no partition power
the same, partitions at 19.13 mW       1.96 (VSS)  1.33        0.84
M8 and M9 at a 6 um pitch              1.63 (VDD)  0.92        0.68
=====================================  ==========  ==========  ==========

Two causes stood out:

- The store macros draw their current from M4 rails, which the top fed only
  through the core's M5 straps, three for each rail over a macro. The
  macros now have a macro grid of their own, with M5 straps every 1.8 um
  and M6 straps every 5.4 um, joined to M7, as the partition's fetch buffer
  has.
- The partitions' worst points lie midway between two bump columns (x 96
  um, columns 56 um apart). Their current crosses the M8 and M9 mesh, whose
  straps can be at most 2 um wide, sideways to the bumps. At a 6 um pitch
  in place of 8 um, the mesh has a third more metal, and the drop fell to
  1.63%.

The M7 straps over the partitions carry current along the partitions'
height only, and their vias onto the partitions' M6 pins take well under a
millivolt, so they were left as they were. The bump points follow the M9
straps: each column is the first strap at least 49 um from the last, so
the columns now stand 54 um apart in x (56 um before) and 50 um in y.
``make power-sources-top`` copies them into the sign-off configuration.

Before and after
----------------

==================================  ====================  ====================
Whole sign-off run of the top       feadbbf               b022a52
==================================  ====================  ====================
static drop, worst rail             1.96% (VDD)           1.63% (VDD)
worst point                         ``u_lane2``           ``u_lane2``
drop at the store column            1.88% (VSS)           0.92% (VSS)
drop at the top's own cells         n/a                   0.71% (VSS)
workload power                      131.9 mW              132.1 mW
==================================  ====================  ====================

The drop is now 1.63% of the top's 2% share, under the 1.8% that was the
aim. The partitions' own share (1%) was 0.49% in their run, unchanged.
The macros' power is the specification's figure for each macro, so every
drop figure is an estimate.
