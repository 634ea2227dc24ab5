Partition power grid and keep-outs
==================================

This run took the scheduler lane partition (``sched_lane``) from its first
layout to one that passes the static IR drop and the floorplan check. It
changed the power grid over the fetch-buffer macros, the macro keep-outs
and the rows of the west strip, and it connected the scan port buffers to
the supplies as soon as they are created.

IR drop at the macros
---------------------

The whole sign-off run of the first layout failed the drop in the
partition, whose share of the 3% budget is 1%::

    fail drop/VDD: 1.0984 % (at most 1), 7.69 mV at u_fetch_buffer.u_rf_lo (21.46, 49.248)
    fail drop/VSS: 1.0441 % (at most 1), 7.31 mV at u_fetch_buffer.u_rf_hi (21.46, 18.096)

The drop was local to the two ``fakeregfile_64x64`` macros, each drawing
2.5 mW. The macros carry their supplies on eighteen M4 bars per rail, 8.2 um
long. Only the core grid's M5 straps crossed them, at a pitch of 5.4 um, so
each bar met two straps of its rail, 1.7 and 3.7 um from the macro's centre,
through one two-cut via each. The current report showed about 0.46 mA in
the busiest bar and via, and about 1.2 mA in each M5 to M6 via above the
macros. The cells' own drop beside the macros was under 1.5 mV.

The macro grid now draws M5 straps of its own over each macro, one pair
every 1.8 um (a third of the core pitch, on the same tracks as the core
straps), and connects them both to the M4 bars and to the M6 strap pins.
Each bar now meets five straps of its rail, so the current shares five
times as many V4 and V5 vias and runs at most 0.9 um along a bar. The macro
grid cuts the core's M5 straps over each macro and its halo. No rows stand
there, and no signal wire used M5 over the macros in the first layout.

The grid tool adds one VDD strap on M6 near the north edge (y = 65.15 um)
to feed the top rows, whose M5 straps the macro grid cuts short. The
partition therefore has 13 VDD pin shapes on M6 where it had 12, and the
top joins them as before.

Keep-outs and the west strip
----------------------------

The floorplan check failed its blockage rule, because the macro step drew
soft blockages of the platform's 10 um halo::

    FAIL blockages              4 placement blockages; beyond a halo: {(7.28 -5.82 35.64 42.18)} {(7.28 25.33 35.64 73.33)} {(1.08 1.08 7.28 42.18)}

``MACRO_PLACE_HALO`` is now 1.08 um, the row halo. Those blockages had also
kept the placer out of nearly the whole west strip (41 cells were there in
the first layout). Without them, it put 3,407 cells (570 um2) in the strip,
whose nets must cross the macro column through the channels, and global
routing failed::

    [WARNING GRT-1285] 906 nets must cross the edge of the area from (0.0, 0.0) to (23.4, 67.5) um, but at these settings the router counts 338 tracks across it

The macro script now removes the strip's rows beside the column, from the
core's west edge to the column's east halo, so that the strip stays the
wiring channel from the west pins to the channels that it was in the first
layout. A trial with the new grid and the old 10 um halo passed global
routing, so the overflow came from the keep-outs and not from the grid.

Scan port buffers
-----------------

The placed-database checks failed on the supply pins of the eight scan port
buffers, which the stitch creates after the grid's global connection::

    FAIL supply pins            41912 supply pins on 2 nets; open: scan_port_buffer_scan_in_0/VDD scan_port_buffer_scan_in_0/VSS ...

The stitch script now ends with ``global_connect``.

Results
-------

The partition was rebuilt to the final layout, its abstract was written
from the routed database in one session per corner, and sign-off ran the
power, IR, timing and layout groups on it.

============================  ==================  ==================
Figure                        First layout        This run
============================  ==================  ==================
IR drop, VDD                  1.098% (7.69 mV)    0.460% (3.22 mV)
IR drop, VSS                  1.044% (7.31 mV)    0.494% (3.46 mV)
Power (mW)                    19.107              19.131
Sign-off setup, SS (ns)       +0.040              +0.043
Sign-off hold, FF (ns)        +0.012              +0.016
Flow setup, SS (ns)           +0.025              +0.030
Flow hold, SS (ns)            +0.040              +0.037
Flow setup, FF (ns)           +0.381              +0.382
Flow hold, FF (ns)            +0.010              +0.018
Cell area (um2)               3,844               3,878
Final utilization             67.0%               67.3%
Router DRC                    0                   0
Floorplan check               fail (blockages)    pass
Placed-database checks        fail (supply pins)  pass
============================  ==================  ==================

Sign-off figures are the worst over both modes and all corners, from the
timing and layout groups (``--only timing,layout``), which passed. The flow's
figures are its own report on the routed database with extracted
parasitics. Utilization is sign-off's (cells, taps and macros over the
core). The floorplan check read 58.0% of the placed core outside the
macros. The global router left 35 tracks of overflow on 32 gcell edges,
with no edge short of tracks, and detailed routing ended clean.

Not checked
-----------

The drop figures rest on the limits file's 2.5 mW per macro, with the
macros' current taken in at their centres, so they are estimates. The
drop at the top, which adds to the partition's, was not rerun with the new
abstract. The DRC deck, LVS and the function checks were not run on this
layout.
