Release 1.1 from clean checkouts (runs r11 and r12)
===================================================

Two fresh clones of commit b8d2362, each with no build folder and beside the project's lock,
ran ``make signoff`` for one grade each, one after the other, on this machine on 2026-12-23
with 8 cores: synthesis, the layout stages, the GDS and picture, the hand-off views, the whole
sign-off run, and then the project's own checks on its report, parasitics and voltages.

- r11: ``make signoff RUN=r11`` (the 1.06 GHz grade, no grade named), 1,246 s.
- r12: ``make signoff GRADE=1g20 RUN=r12`` (the 1.20 GHz grade), 1,242 s, then
  ``make release GRADE=1g20`` on the same checkout.

Commit b8d2362 holds every file that builds and judges the design in release 1.1; the commits
after it change documents, generated reports and the wording of the pending row only.

Verdicts::

    r11  make signoff:               SIGNOFF OPEN maracas (not signed off): 29 passed; open: rtl;
                                     not applicable: frozen, antenna, levels, faults
    r12  make signoff GRADE=1g20:    SIGNOFF PASS maracas-1g20: 30 passed; not applicable: frozen,
                                     antenna, levels, faults
    r12  make release GRADE=1g20:    SIGNOFF PASS maracas-1g20: 30 passed; not applicable: frozen, antenna, levels, faults

r11's verdict is release 1.0's (run r08): the one open item is the ``rtl`` check's random runs
on the copies of cloned registers (signoff/pending). r12 passes one check more than run r10,
``record``, which r10 wrote rather than compared: its figures lie within 2% of runs/signoff.csv.
Every project check that ``make signoff`` runs passed in both: four-state reset, latency, IR
share, SLVT share, floorplan, scan shift, stage slack, port clocks, template path, clone report,
offset checker, SS and FF models, abstract pins, drop map and interface slack.

The same layouts
----------------

- r11 rebuilt the 1.06 GHz grade's synthesized netlist, routed DEF, routed netlist and clone
  list byte for byte as in the layout of runs r06 to r08, and its GDS has the sha256
  c3fc18d55af23e9775660e81c6ded39595aa1b9e7713d77a3b63a9f959268ae1, which is also the content
  digest (``scripts/gds_digest.py``, time stamps set aside) of the time-stamped GDS that the
  released layout had been built into before. Its figures equal r08's: setup +36.9 ps (36.894),
  hold +12.6 ps (12.616), power 78.005 mW, 28,222 synthesized cells, wire 289,930 um.
- r12 rebuilt the 1.20 GHz grade's routed DEF and GDS of run r10 byte for byte; the GDS has the
  sha256 0f7b297f2eac65e8fab1d42a71bcb0e8c698d445ac3463c835c606a5e1565100. Its figures equal
  r10's: setup +18.3 ps (18.265), hold +11.6 ps (11.648), power 85.51 mW, 28,643 synthesized
  cells.

The generated reports runs/clone_report.txt, runs/ir_drop.png and .txt (r11) and
runs/clone_report_1g20.txt, runs/ir_drop_1g20.png and .txt (r12) are those of these runs; they
differ from r08's and r10's only in the run named and, for runs/clone_report.txt, in the lines
that the clone report now adds about the placement stage's decisions.
