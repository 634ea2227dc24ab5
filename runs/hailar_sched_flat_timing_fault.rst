Flat timing on tightened constraints
====================================

The flat timing of the top (``make flat-timing-top``) was run once on a bad
input, to see it fail on a miss that it does not report on the real
constraints. Every other project check is planted with a bad input by the
sign-off command's fault check (the ``[[fault]]`` entries of both sign-off
configurations). The flat timing can't be one of them yet, because a fault's
test must pass on a clean copy, and the clean flat timing already fails on the
open hold miss at FF (``signoff/pending``).

Bad input and command
---------------------

The bad input is ``tests/faults/flat_tight_sdc.patch``. It cuts the core
clock of the functional constraints from 1,176 ps to 1,100 ps and raises its
hold uncertainty from 8 ps to 40 ps. It was applied to a copy of the
repository whose ``build/`` held the routed partition and top of commit
cf362ba, and the check was run there::

   patch -p1 < tests/faults/flat_tight_sdc.patch
   taskset -c 12-13 make flat-timing-top SIGNOFF_CPUS=12-13 NUM_CORES=2 CHECKS_DIR=/tmp/faults_try/flatchecks

The run took 30 s and exited with an error. The functional cases failed on
setup at SS and on hold at both corners::

   ok   parasitics             0 drivers without parasitics
   FAIL setup                  WNS -0.041 ns, TNS -25.691 ns
   FAIL hold                   WNS -0.008 ns, TNS -0.014 ns
   flat_timing: func_SS FAIL, 2 rules, reports in /tmp/faults_try/flatchecks/flat_timing
   FAIL hold                   WNS -0.032 ns, TNS -118.718 ns
   flat_timing: func_FF FAIL, 1 rules, reports in /tmp/faults_try/flatchecks/flat_timing

The worst setup endpoints at SS are the fetch-buffer read addresses inside
the four partitions, and the worst hold endpoints are the AXI data inputs at
the top::

   u_lane1/u_fetch_buffer.u_rf_lo/raddr_in[2] (fakeregfile_64x64) 1379.864 1421.178  -41.314 (VIOLATED)
   u_regs.error_flags[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R) 1416.581 1456.177  -39.596 (VIOLATED)
   u_axi_write.w_data[101]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  450.333  442.215   -8.119 (VIOLATED)
   u_axi_write.aw_addr[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  434.899  433.359   -1.540 (VIOLATED)

Results
-------

==================  ===================  =====================
Case, rule          Real constraints     Tightened constraints
==================  ===================  =====================
func SS, setup      +0.035 ns, ok        -0.041 ns, FAIL
func SS, hold       +0.024 ns, ok        -0.008 ns, FAIL
func FF, setup      +0.288 ns, ok        +0.212 ns, ok
func FF, hold       -0.0004 ns, FAIL     -0.032 ns, FAIL
shift SS, hold      +0.024 ns, ok        +0.024 ns, ok
shift FF, hold      -0.0004 ns, FAIL     -0.0004 ns, FAIL
==================  ===================  =====================

The shift cases read the shift constraints, which the patch leaves alone, so
they are unchanged. The misses scale with the change: the cut of 76 ps takes
the setup slack at SS from +35 ps to -41 ps, and the 32 ps of added hold
uncertainty takes the hold slack at SS from +24 ps to -8 ps.

Once the hold buffer on the AXI data input clears the real miss, this patch
can become a ``[[fault]]`` entry of the top's sign-off configuration, with
``make flat-timing-top`` as its test.
