Read-port ECO on the released partition
=======================================

Release 1.1 changes the fetch buffer's read port so that a refill goes before
the picked thread's read-ahead (specification, section Fetch-buffer read
port). The change is made on the released routed partition, ``6_final.odb``
of release 1.0, by ``flow/sched_lane/eco.tcl`` (``make eco-lane``), and these
runs decided how. Timing is the flow's, with extracted parasitics, setup at
the slow corner and hold at the fast one, unless a line says sign-off.

The rule
--------

The RTL patch (``eco/read_port_rtl.patch``) gives the read-ahead the port
only when no refill asks, and advances the refill pointer on every refill.
The released netlist has no net left for the read-ahead's request or the
refill's, because synthesis merged both into the read-port logic. The ECO
therefore adds the refill path again from the registers that it reads, found
by name (``eco/lane_refill_port.sv``, 561 cells after synthesis), and puts a
final select in front of the read port's address and word pins and the
refill pointer's D pins. The released mux stays and feeds that select. Its
output is the read-ahead's address whenever no refill asks, which is all the
select passes on. Logic that then drove nothing (74 cells of the pointer's
next state and one address buffer) is removed. No flop is added, so the
clock tree and the scan chains stay as released.

Runs
----

==================================  ==========  =========  ==========  =================================
Run                                 Setup (ns)  Hold (ns)  Route DRC   Outcome
==================================  ==========  =========  ==========  =================================
release 1.0, as loaded              +0.043      +0.011     0           start
added cells at their pins' mean     n/a         n/a        3,425       route stopped converging
added cells spread by placement     -0.296      +0.011     0           too slow, repair resized 1,016
                                                                       released cells and moved 19
tap buffers, late mux input         -0.245      +0.011     0           before repair
repair of added cells only          +0.011      +0.011     0           kept
sign-off of that layout             +0.028      +0.010     0           all checks pass but the record
==================================  ==========  =========  ==========  =================================

The first run placed each added cell at the mean place of the pins that it
connects to and legalized it. The refill path's select and prefix logic
landed in one spot near the fetch buffer, and detailed routing stopped
falling at 3,425 violations, nearly all shorts and end-of-line spacing at
"more nets than tracks" around (55, 38) um. Global placement of the added
cells alone, around the released cells held fixed, at a density of 0.8 and
with two free sites on each side of every added cell, spread them over
1,256 um2 of free area. Routing then closed with no violation.

That layout missed setup by 296 ps. The worst path ran from
``read_thread_q[0]`` through the released refill logic into the added select.
The register's QN now drove the added cells' wires as well, 15.8 fF with a
249 ps slew, and its clock-to-output rose from about 60 to 197 ps. The
added logic had also been synthesized as if its mux input arrived early, so
the released mux's output passed three gates and an INVx1 that drove both
macros. A repair of the whole design recovered the slack but resized 1,016
released cells and moved 19.

The next layout gave each register that the added logic reads a BUFx2 placed
beside it (294 tap buffers), so that the register's own paths see one pin
more, and synthesized the added logic with the released mux input 1,000 ps
late (``constraints/lane_refill_port.sdc``), so that it passes only the final
select gate. Setup before repair was -245 ps, now on the added logic's own
path, 25 gates long with unsized drivers. The repair was then held to the
added cells: every released cell is don't-touch, so repair only sizes added
cells and buffers nets. A first try still moved 19 released cells by one to four
sites, during the repair, although they were held during the legalization
after it. With every released cell held FIRM through the repair as well,
none moved, and the repair met setup with 11 ps to spare
against a margin of 20 ps asked for.

============================  ===========  ==========================================
Figure                        Release 1.0  ECO
============================  ===========  ==========================================
cells added                   n/a          1,121: 561 refill path, 294 tap buffers,
                                           119 repair buffers, 138 delay cells,
                                           9 inverters
cells removed                 n/a          74
released cells resized/moved  n/a          0 and 0
nets routed again             n/a          1,161 for the added logic, 1,480 after
                                           the repair
============================  ===========  ==========================================

``flow/common/netlist_cone.py`` (``make netlist-cone-lane-eco``) compares
the two routed netlists. Of 21,470 released cells, 21,396 are kept with
their masters and the 74 removed all lie in the fan-in cone of the 50 moved
pins (1,015 cells). Of 94,765 pins of kept cells, 94,327 are on the same net,
388 reach the same driver through added repair buffers, and the 50 moved
pins are driven by the added logic. The script failed on copies of the ECO
netlist with one gate outside the cone resized, one of its inputs
reconnected, and one input moved to an added net.

Sign-off of that layout (``signoff/sched_lane_eco.toml``) passed every check
but two. Frozen placement failed on the 74 removed cells, which are now
listed under ``except``, and the record had no rows yet. Setup was +0.028 ns
at SS (release 1.0: +0.057), hold +0.010 ns at FF (the same), equivalence of
the ECO netlist with the patched RTL's synthesis passed, and power on the
workload was 19.37 mW (19.21). The top's flat timing with four ECO
partitions gave setup +0.016 ns in ``func`` at SS (release 1.0: +0.034), on
the ECO's read-address path, and hold unchanged.

Not done
--------

The repair reached 11 ps of setup against the 20 ps asked for, because the
worst path now runs through the released refill logic, which the ECO keeps
untouched, into the added select and the macro's address pins. The tap
buffers and the repair use the full library, so the partition's SLVT share
rose from 0.8% to about 3%, within the 25% limit, and some repair and delay
cells are ``xp`` sizes, as in the release's own hold repair.
