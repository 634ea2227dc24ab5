First sign-off runs
===================

These runs took both levels through the whole sign-off command for the first
time, on the first layouts, and then again after the fixes below. They
decided the assertion arming in the RTL, the staging write of the barrier,
the partition's macro grid, the top's M8 and M9 mesh, and the port budgets
and crossing entries of the top's configuration.

Partition
---------

The first whole run of ``sched_lane`` failed three checks::

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.0984 % (at most 1), 7.69 mV at u_fetch_buffer.u_rf_lo
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: fails from seed3, ones: %Error: xbar_arbiter.sv:166:
           Assertion failed ...
   SIGNOFF FAIL sched_lane (not signed off): 26 passed; failed: gatesim, ir, record

The drop came from the fetch-buffer macros, whose supply bars met only two
core straps each. ``runs/sched_lane_grid.rst`` has the cause and the fix. The
gate-level runs start from random and all-ones states and simulate the top
around the partition as RTL. The RTL assertions were armed by the first
reset they saw, and from an all-ones start the arming flag and the
synchronized reset both read one before any reset had acted. The flag now
has a simulation-only initial value of zero and needs a reset held for four
edges, because the partition's own reset register can read low for one edge
of a random start. The record check needs a run with ``--record``.

Top
---

The first whole run of ``hailar_sched`` failed seven checks. The ones that
the layout or the configuration caused::

   FAIL  crossings    3 of 4 items passed
           fail synchroniser/u_ring_node.*: logic ahead of u_barrier.commit joins
           u_ring_node.request_index[0] ... and can glitch
   FAIL  sdc          17 of 21 items passed
           fail input_delay/shift: ... no [[timing.port]] gives input_ns
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.4636 % (at most 2), 31.2 mV at u_lane2
   ERROR mutants      0 of 1 items passed
           error run: with no mutant on, run test=barrier_overlap of hailar_sched_tb
           does not pass on the RTL as Yosys reads it

The ring's request fields had been listed as synchronizer inputs. They are
held data, read in ``clk`` only after the synchronized request, and are now
listed as qualified, as are the response fields. The configuration gained
port budgets for the scan ports and for shift mode. The M8 and M9 mesh went
from 1.6 um straps every 25 um to 2.0 um every 8 um. The mutant build turned
the barrier's variable part-select of a staging word into an indexed select
with a negative base, which its simulator misreads, so the staging words are
now written at constant offsets. The gate-level failures had the same cause
as the partition's.

Results
-------

===========================  ===================  ===================
Figure                       First run            After the fixes
===========================  ===================  ===================
partition verdict            FAIL (3 checks)      PASS
partition drop, VDD / VSS    1.10% / 1.04%        0.46% / 0.49%
partition setup / hold       +0.040 / +0.012 ns   +0.043 / +0.016 ns
top verdict                  FAIL (7 checks)      PASS
top drop, worst rail         4.46%                1.96%
top setup / hold             +0.046 / +0.007 ns   +0.043 / +0.002 ns
===========================  ===================  ===================

The top's drop of 1.96% leaves 0.04 points of its 2% share, and the two
levels add to 2.45% against 3%. The passing runs were made on the layouts of
commit 2246a5f, the partition's grid layout and the top's second layout. The top's hold slack at FF is thin, at 1.8 ps.
The macros' power and timing rest on typical-only abstract views, so the drop
and every path through a macro are estimates.
