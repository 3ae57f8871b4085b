Run 17 probe: reroute at the V1.S.2 marker
==========================================

Run 17's sign-off ``drc`` failed on one V1 corner-to-corner spacing marker (V1.S.2, 23 nm) at
(263.95, 181.27) um (``r17_signoff.rst``). ``runs/r17_drc_nets.py`` on run 17's ECO database
finds one signal cut on V1 within 0.1 um of it, a ``VIA12`` of the clock leaf net
``clknet_leaf_218_clk`` at (263.961, 181.251), on the clock pin of an ``ICGx6p67DC`` clock-gate
copy. The other V1 of the pair is inside that cell's own layout, at 263.930 to 263.948 by 181.278
to 181.296 um. The detailed router does not know V1.S.2, so it can place such a via next to a
cell's internal V1 anywhere.

``runs/r17_drc_eco.tcl`` destroyed that net's wire, blocked V1 0.036 um around the marker and
routed the net again from its global-route guides, once, on run 17's ECO database in a separate
worktree at 6 threads (54 min 36 s; detailed route ended with 0 violations, 0 antenna
violations). Afterwards no V1 cut of a signal net lies within 0.1 um of the marker. Sign-off
``drc`` was not run on the result, and the result was not carried into a release: run 18 laid out
the RTL of f0f24c3 from the start, and its sign-off ``drc`` has no V1.S.2 marker in four draws of
166 windows (``r18_signoff.rst``), so the flow does not run these scripts. They run at 168e319.
