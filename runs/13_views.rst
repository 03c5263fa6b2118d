Timing models against sign-off
==============================

The chip times the block by its Liberty models, so each model must give the
port timing that sign-off finds on the layout. ``make check-views`` times a
model in a wrapper under the func budgets, with sign-off's reference
latencies folded into the port delays, and compares the setup and hold slack
of every stream and AXI4-Lite port with sign-off's for the same layout and
corner. The first models failed that check at every corner of both
revisions.

Cause
-----

::

   revision a slow: ... from -0.212 ns (s_axis_tready hold) to +0.183 ns, 67 fail
   revision b slow: ... from -0.219 ns (m_axis_tvalid hold) to +0.184 ns, 67 fail

Three differences between the model session and sign-off were found:

- The database carries the cut resistance that the flow sets for its
  placement estimates, 2 ohm on Via1 to Via4 against the technology LEF's
  20 ohm, and the model session extracted with it. Sign-off extracts from
  the DEF with the LEF.
- Sign-off scales the kit's nominal extraction rules by 1.12 at the slow
  corner and 0.88 at the fast one. The model session used the nominal
  values at every corner, so the three SPEF files were the same.
- Sign-off reads the cell Liberty of the flow's IHP platform, an older
  release than the kit's, which the flow reads. The kit's release gives pin
  capacitance as ranges (``nor2_1`` input B 2.29 to 3.16 fF, against a flat
  2.69 and 2.83 fF) and other tables for eleven cells, ``sg13g2_sdfrbp_1``
  among them. The timer takes the ends of the ranges, which left 0.13 ns on
  ``m_axis_tready`` and ``s_axis_tvalid``.

Fix
---

The model session restores the LEF's cut resistance after reading the
database, writes the SPEF of its corner with the corner's scale in the
capacitance unit and reads it back, and is given the platform's cell
Liberty with the kit's SRAM views. The flow itself still closes on the
kit's Liberty, which is the more pessimistic of the two on the paths that
moved.

.. table:: Worst model slack minus sign-off slack (ns)

   ================ ================ ================ ======================
   revision, corner first models     extraction fix   extraction and Liberty
   ================ ================ ================ ======================
   A slow           -0.212 to +0.183 -0.130 to +0.004 -0.041 to +0.032
   A typical        -0.161 to +0.057 -0.093 to -0.003 -0.023 to +0.019
   A fast           -0.133 to +0.062 -0.073 to -0.006 -0.014 to +0.011
   B slow           -0.219 to +0.184 -0.130 to +0.003 -0.042 to +0.034
   B typical        -0.147 to +0.070 -0.091 to -0.004 -0.026 to +0.020
   B fast           -0.121 to +0.062 -0.070 to -0.006 -0.017 to +0.012
   ================ ================ ================ ======================

The last column is from ``make check-views`` in the final sign-off of commit
``a2c72d3``; the first two are from trial builds of the models against the
same sign-off runs of the unchanged layouts. The check allows 50 ps,
because the flow's extraction and timer put a port's slack up to 42 ps from
sign-off's once both read the same Liberty and rules, while a lost derate,
corner scale or reference latency moves it by 0.1 ns or more.

About 242 of the 292 slacks of each revision and corner are compared
exactly. The others are inputs whose worst path sign-off reports only at an
endpoint shared with another port, and the check holds them between the
bounds that sign-off's endpoint table gives. The eight slacks of the unread
address bits are untimed on both sides. Sixteen self-test cases make the
check fail: arcs raised or dropped, ports missing on either side, pins
shifted or on another layer in the LEF, GDS pin shapes or labels moved, and
unreadable or missing files.
