Routing the regfile pin edge
============================

The first routed layouts did not close. Global routing ended without overflow and with timing met, but
detailed routing stopped after five to twelve rounds with 1,056 to 2,335 markers, because the count no
longer fell. Almost all of them stood in one column along the pin edge of a regfile column, on M4 and M5:
metal spacing, shorts and end-of-line keep-outs between neighbouring regfile pins and the vias that reach
them.

Cause
-----

The regfile has 210 pins on its 33.6 um edge, three M4 tracks apart, and its M4 obstruction leaves only
the 0.1 um strip at the edge free. Whether the router can reach such a dense pin column depends on where
the M3 and M5 tracks cross the 0.024 um pins. On the site grid alone the column landed at phases where
no M3 track met the pins and a single M5 track ran down the middle of all of them, so every pin competed
for the same vias. The east column of the first layout happened to sit at a phase where both an M3 and
an M5 track cross the pins, and its edge had no marker.

The run before these also stopped at once with no access point for 3,396 memory pins, because the
memories stood half an M4 track off the track grid.

Fix
---

- Every memory stands on the M4 track grid, half a pitch (0.024 um) above the core edge.
- Both regfile columns are turned MY, with their pins east. The west column has a 14.58 um pin channel of
  its own between the columns, and each column starts at the phase of the common 0.432 um pitch of the
  site, M3 and M5 grids at which the first east column routed clean.
- Back-to-back capture memories keep 0.05 um between them. At one site's sliver their M4 obstructions
  broke the spacing rule, which left the last three markers.

Router markers at the end of detailed routing (``reports/route_drc.rpt``):

=====================================================  =========  =============================
Layout                                                  Markers    Where
=====================================================  =========  =============================
Regfile columns R0 and MY, 7.29 um channel              1,147      west column pin edge
Same with a 14.58 um channel                            1,056      west column pin edge
Both MY, site grid only                                 2,335      both pin edges
Both MY, on the track phase                             3          between capture memories
Both MY, on the track phase, 0.05 um back gap           0
=====================================================  =========  =============================

From the log of the first run::

    [WARNING DRT-9910] 1147 violations are left after 5 rounds; this layout does not close.
    551 Metal Spacing on M4, 232 Short on M4, 192 Lef58EolKeepOut on M4, 56 Lef58EolKeepOut on M5

and of the last::

    global route after repair: slow setup wns 37.3 tns 0.0 hold wns 26.9 tns 0.0
    global route after repair: fast setup wns 353.5 tns 0.0 hold wns 8.0 tns 0.0
    route: 0 violations left

Result
------

From the placed database to GDS the stages took about 32 s (tree and repair), 80 s (global and detailed
routing), 30 s (ECO), 16 s (fill) and 55 s (GDS merge) of wall time. Timing after routing, on extracted
parasitics:

=========  ============  ========  ==========  ==========
Mode       Corner        Check     WNS (ps)    TNS (ps)
=========  ============  ========  ==========  ==========
func       SS            setup     +47.7       0
func       SS            hold      +24.9       0
func       FF            hold      +8.8        0
shift      SS            hold      +30.9       0
shift      FF            hold      +9.6        0
=========  ============  ========  ==========  ==========

Shift hold missed by 114 ps at SS after routing (reset and scan paths). The ECO stage repaired it with
269 hold buffers in one incremental round, which routed with no marker.

Not checked here
----------------

The track phase was found on this layout and not derived from the memory LEF. A new memory or a moved
channel must be routed once to confirm it.
