Run 12: ECO stage on the routed database, to the final layout
=============================================================

Run 12 is the ECO stage (``make eco``, ``flow/eco.tcl``) on run 10's routed database
(``5_route.odb`` of flow 0d4a0e6, with fillers), run to the end, and the final stage on its
result (``FINAL_INPUT`` in the Makefile now names the ECO's database). The RTL is the frozen
RTL of 1818264. Two attempts ran at 14 threads, each alone on the machine.

Attempt 1: flow of 9556708
--------------------------

The stage of run 11 with one pass added after design repair: a ``BUFx12f`` at the driver of
each data net still over the slew limit. On run 10 those were 16 pins, each at the end of a
routed wire of 39 to 54 um from a weak driver (``INVx1``, ``AO21x2`` at its largest size, a
``BUFx4`` or ``BUFx5`` feeding seven gate copies' enables); 8 nets were buffered. The stage's
log (``5_4_eco.log``), own OpenRCX extraction:

::

    eco: before: setup WNS -10.05 ps, TNS -10.0 ps, hold WNS -2.91 ps, slew violations 661
    eco: after 254 clock-gate steps: setup WNS -10.05 ps, TNS -10.0 ps, hold WNS -2.91 ps, slew violations 259
    eco: after design repair: setup WNS -24.80 ps, TNS -1005.9 ps, hold WNS -2.91 ps, slew violations 16
    eco: after 8 buffers at weak drivers: setup WNS -24.80 ps, TNS -1005.9 ps, hold WNS -2.91 ps, slew violations 12
    eco: after setup repair: setup WNS 10.14 ps, TNS 0.0 ps, hold WNS -2.91 ps, slew violations 12
    eco: after hold repair: setup WNS 10.14 ps, TNS 0.0 ps, hold WNS 5.02 ps, slew violations 12
    eco: 1128 new or changed instances (717 new)
    eco: 207030 wires removed
    eco: detailed route done
    eco: written 5_4_eco.odb after 0 antenna rounds
    eco: after: setup WNS -254.22 ps, TNS -39630.5 ps, hold WNS 4.40 ps, slew violations 591

The detailed route, from every signal wire removed, took 1 h 27 min (pin access 15 min) and
ended with 0 violations after 7 iterations (50,029 after the first, 4,918 after the second),
at 1,507,909 um of wire against 1,518,017 um in the route stage. The 12 pins left before
routing are the old drivers' pins: the extracted wire stays on the driver's net in the timer
until the stage extracts again.

The extraction after routing read setup -254.2 ps. A session on the written database
(``report_checks`` and ``report_check_types`` after the same extraction) showed why: design
repair had taken ``HB1xp67`` delay cells as repeaters (for example ``load_slew107428`` and
``u_sram/wire107250`` on the write-data paths of port 2's SRAM, at 425 ps and 152 ps of slew).
Every other stage bars them with ``set_dont_use $::env(DONT_USE_CELLS)``; the ECO stage did
not, and design repair judges the nets that it changes by wire load models (EST-0027), so the
weak cells looked sufficient before routing. The final stage on this database was stopped, and
no ``signoff`` run read it.

Attempt 2: flow of d224d87
--------------------------

The same stage with ``set_dont_use $::env(DONT_USE_CELLS)`` after loading:

::

    eco: before: setup WNS -10.05 ps, TNS -10.0 ps, hold WNS -2.91 ps, slew violations 661
    eco: clock gates: round 1 stepped 247
    eco: clock gates: round 2 stepped 7
    eco: clock gates: round 3 stepped 0
    eco: after 254 clock-gate steps: setup WNS -10.05 ps, TNS -10.0 ps, hold WNS -2.91 ps, slew violations 259
    eco: after design repair: setup WNS -10.05 ps, TNS -10.0 ps, hold WNS -2.91 ps, slew violations 18
    eco: after 8 buffers at weak drivers: setup WNS -10.05 ps, TNS -10.0 ps, hold WNS -2.91 ps, slew violations 14
    eco: after setup repair: setup WNS 10.14 ps, TNS 0.0 ps, hold WNS -2.91 ps, slew violations 14
    eco: after hold repair: setup WNS 10.14 ps, TNS 0.0 ps, hold WNS 5.02 ps, slew violations 14
    eco: 1170 new or changed instances (787 new)
    eco: 207030 wires removed
    eco: global route done
    eco: detailed route done
    eco: written 5_4_eco.odb after 0 antenna rounds
    eco: extracted (after)
    eco: after: setup WNS -37.06 ps, TNS -2625.4 ps, hold WNS 4.33 ps, slew violations 3
    eco: finished

* Design repair resized 102 cells and inserted 711 buffers on 531 nets (130 and 640 in attempt
  1). The weak-driver pass buffered 8 nets, one of them a scan connection in
  ``g_stop[2].u_ring_stop`` (126.5 ps at an SI pin).
* The detailed route took 1 h 25 min (pin access 16 min), at
  33.7 GB peak, and ended with 0 violations after 7 iterations (49,845 after the first), with
  1,507,837 um of wire. The antenna check found no violation, so no antenna round ran.
* After routing, on the stage's own extraction, slew violations fell from 661 to 3 (two
  repair-buffer inputs in port 2's ROB at 125.9 and 125.0 ps, and a hold buffer's output in port
  5's SRAM at 125.3 ps, against 120), and hold stayed met (+4.33 ps). Setup fell from -10.05 ps
  to -37.06 ps, TNS -2.63 ns.
* The worst setup paths, read in a session on the written database after the same extraction
  (``report_checks``), run from the fabric reset synchronizer (``u_reset_sync_fabric``) through
  the reset distribution into the enables of slice 1's request-queue clock gates (clock-gating
  check, -37.1 ps). On that path design repair had put two ``BUFx2`` cells
  (``load_slew107360``, ``wire107359``) on the reset tree, 110 ps between them. Design repair and
  the setup repair after it judged these new nets by wire load models (EST-0027) while the rest
  of the design carried extracted wire; the repairs therefore read +10.14 ps where the routed
  layout reads -37.06 ps.

The ECO's new cells now carry routed, extracted wire. A second round of repair on this
database would judge them as it judges the rest; it has not been run.

Final stage and ``signoff`` runs on the result
----------------------------------------------

The final stage (fill, final report, GDS) ran on the ECO's database and ended with return code
0. Two ``signoff`` runs read the final database, each with its own output folder; the whole run
did not.

``signoff run signoff/faaborg_xbar.toml --only slack,electrical,clocks --record -j 6``:

* ``slack`` OPEN, 41 of 42 items: setup in func at ``SS_aged`` -37.1 ps on 155 of 81,624
  endpoints (TNS -2.593 ns), the reset-to-clock-gate paths above; func at TT +150.2 ps and FF
  +209.2 ps; shift at ``SS_aged`` +248.6 ps, TT +464.3 ps, FF +562.5 ps. Hold met at every
  corner in both modes: +12.6 ps at ``SS_aged``, +11.7 ps at TT, +1.5 ps at FF.
* ``electrical`` OPEN, 11 of 13 items: 3 slew pins at ``SS_aged`` in both modes (the three
  above, 125.0 to 125.9 ps against 120), none at TT or FF; no capacitance or fanout miss.
* ``clocks``: the run had not ended when the machine was stopped; no result.

``signoff run ... --only size,structure,equiv,rtl,gatesim,grid,macros,crossings,placement,lvs,power,drc,parasitics,corners,ir,routing -j 7``:
size, structure, placement, crossings, equiv (6 of 6), rtl (6 of 6), gatesim (24 of 24) and
grid (7 of 7) passed; lvs, power, drc, parasitics, corners, ir, routing and macros had not
ended when the machine was stopped, and have no result.

The project's own layout checks (views, clock wires, reserved tracks, implementation report,
scan shift and their refusal runs) were queued behind these runs and have no result on run 12.

Lost with the machine
---------------------

The machine that held these results was replaced before they were committed, and the build
folder began empty again: run 12's databases, logs, the ``--record`` output of
the timing run and the layout picture made from its final database are gone. The figures above
are the ones read from the logs before the stop. ``runs/signoff.csv`` is still run 10's. A
rebuild from the committed files (``make`` through ``final``, about 5 h at the thread counts of
run 10) was started at flow d224d87 (run 13) and had reached placement when this record was
committed; no figure here comes from it.

What next
---------

1. A second repair round in the ECO stage on its own routed and extracted result, so that the
   new repeaters on the reset distribution (and the three slew pins) are judged with routed
   wire; or give design repair a parasitics source for new nets instead of wire load models.
2. Then the final stage, a whole ``signoff`` run with ``--record``, and the project's own
   layout checks on that database.
