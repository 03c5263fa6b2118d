Flow timing against sign-off
============================

Repair, revision B's ECO and the metal-only change all decide on the flow's
timing of routed wires. Until this release it differed from sign-off's in two
ways, both found in the record of the timing models against sign-off:

- The placement estimates set the cut resistance with ``set_layer_rc -via``
  (2 ohm on Via1 to Via4), which is written into the database's technology,
  so every later stage extracted with a tenth of the technology LEF's 20 ohm.
- The flow extracted at the kit's nominal capacitance at every corner, while
  sign-off scales it by 1.12 at the slow corner and 0.88 at the fast one.

Release 1.1's figures looked close to sign-off's, for example +0.784 ns of
setup and +0.096 ns of hold in the flow against +0.774 and +0.084 ns in
sign-off for revision A. They were close by chance: the flow reads the
kit's newer cell Liberty, which is slower on most paths than the platform
release that sign-off reads, and that made up for the optimistic wires. On
the first layout with spares, sign-off found +0.303 ns on a sampler path
that the old timing put at +0.627 ns. With sign-off's SPEF read into the
flow, the flow put the same path at +0.207 ns. A ``buf_1`` drove 185 fF
there, and the routed repair had not seen it.

Fix
---

``flow/muslin_dru/setup.tcl`` notes the LEF's cut resistance before the
estimates replace it, and ``time_routed_wires`` restores it, extracts, and
reads one SPEF a corner with the corner's scale in its capacitance unit.
Every stage that times routed wires uses it: the routed repair's reports,
the final reports, the stage reports, the abstract, the timing models, and
revision B's and the metal-only change's ECOs. The routed repair extracts by
itself, so it runs twice: setup and limits on a copy of the rules with every
capacitance scaled by 1.12 (``scale_rules.py``, checked to give exactly
1.12 times every net's capacitance), and hold on a copy scaled by 0.88.

Before and after
----------------

``make flow-timing`` times each level's final layout with the flow's three
ways at each corner and subtracts sign-off's slack from the last whole run:
the old way (release 1.1), the new way, and the new way with sign-off's cell
Liberty. The table below is from the record runs of commits ``11d4afb``
(A1, B1) and ``d6cd38a`` (A, B).

.. table:: Worst func slack, flow minus sign-off, setup / hold (ns)

   ===== ====== ===================== ================================ ======================== ============================================
   level corner sign-off setup / hold flow minus sign-off, release 1.1 flow minus sign-off, now flow minus sign-off, now, sign-off's Liberty
   ===== ====== ===================== ================================ ======================== ============================================
   a     slow   0.680 / 0.284         +0.020 / -0.061                  -0.131 / -0.023          -0.050 / -0.004
   a     typ    2.462 / 0.181         -0.055 / -0.034                  -0.061 / -0.016          -0.021 / -0.003
   a     fast   3.108 / 0.116         -0.074 / -0.027                  -0.038 / -0.013          -0.004 / +0.000
   b     slow   0.290 / 0.284         -0.089 / -0.061                  -0.165 / -0.023          -0.024 / -0.004
   b     typ    1.350 / 0.181         -0.083 / -0.034                  -0.111 / -0.016          -0.025 / -0.003
   b     fast   1.966 / 0.116         -0.086 / -0.027                  -0.090 / -0.013          -0.009 / -0.000
   a1    slow   0.579 / 0.284         -0.032 / -0.049                  -0.280 / -0.023          -0.068 / -0.005
   a1    typ    2.470 / 0.181         -0.053 / -0.033                  -0.057 / -0.016          -0.028 / -0.003
   a1    fast   3.115 / 0.116         -0.080 / -0.024                  -0.044 / -0.013          -0.009 / +0.000
   b1    slow   0.285 / 0.284         -0.084 / -0.054                  -0.160 / -0.023          -0.019 / -0.005
   b1    typ    1.347 / 0.181         -0.080 / -0.035                  -0.108 / -0.016          -0.027 / -0.003
   b1    fast   1.965 / 0.116         -0.088 / -0.027                  -0.092 / -0.013          -0.012 / -0.000
   ===== ====== ===================== ================================ ======================== ============================================

Read with sign-off's Liberty, the flow's new timing is within 5 ps of
sign-off on hold at every corner and within 68 ps on setup, 50 ps or less
on every level but A1. The remaining setup gap is largest at the slow
corner, where the flow's extraction and timer differ from sign-off's on the
worst path. With the kit's Liberty, which the flow closes on, the flow is
pessimistic by up to 0.28 ns at the slow corner: on revision A1 the worst
path runs from ``drain_line`` through a long chain of ``a221oi`` gates of
the line drain's comparison, where the kit's release puts 0.21 ns more.
The old way put setup between 0.09 ns pessimistic and 0.02 ns optimistic
and hold up to 61 ps pessimistic, but those figures mix two errors of
opposite sign, as the sampler path above shows, and so say little about any
one path.

View check
----------

The hand-off models were already timed the new way, since release 1.1's
record of the timing models against sign-off, and their gap to sign-off is
now measured on all four levels: at most 59 ps at the slow corner, 33 ps at
the typical and 19 ps at the fast one. The view check's tolerance went from
75 to 70 ps on that figure, and its self-test faults are sized from the
tolerance (twice it, on ports that sign-off times exactly), so the self-test
shows what the check resolves: 0.5 times the tolerance passes and 1.5 times
fails. The one bounded case needs 22 times the tolerance (1.54 ns), since
sign-off's bounds on some inputs are open above and up to 1.4 ns wide.
