Closure against the revised limits
==================================

The specification's limits were corrected after both revisions had passed
sign-off: the periods are now 7.518 ns and 15.036 ns (the values that the
SDC already used), the design may have at most 26,000 cells, and a goal
holds the die area between 3,700,000 and 3,790,000 um2. The open-items list
had two rows for the old periods, and both went, so it is now empty. This
record covers the changes that followed a review of both revisions, and the
whole sign-off that judged them.

Testbench time
--------------

The six runs took 38.8 s on a quiet machine, close to the sign-off
command's 40 s for all runs together. Profiles showed that the time went
per simulated cycle, not into extra cycles: five full frames, about 3.9 of
the 4.5 million cycles, are needed by checks. Three causes were fixed in
the testbench:

- About 37 ``wait`` statements were evaluated again in every delta cycle.
  They now poll once a cycle at the falling edge.
- A clock delay computed at run time from ``+period_ns`` made the simulator
  evaluate every flop of the design in its active region. The delays are
  now constants of the 7.518 ns period, and a run given another period
  fails.
- Scene generation, the input driver and the model check were inlined in
  the initial process, which the simulator compiles without optimization.
  They are now methods of two classes in the bench package.

The reference model itself takes about 3% of the time and was left as it
was. The figures below come from the sign-off command's own bench check
(``--only design,bench``) on this machine, which varied by up to 30% from
run to run, so two runs of each are given.

.. table:: Bench run time (s)

   ============== ========= ========= ========= =========
   run            before 1  before 2  after 1   after 2
   ============== ========= ========= ========= =========
   workload       5.33      5.73      2.04      2.65
   frames         4.82      5.10      2.41      1.87
   collisions     5.96      4.40      2.55      3.68
   malformed      5.29      4.40      2.52      3.17
   tables         6.39      6.68      4.04      4.49
   core_reset     3.45      3.35      0.75      0.96
   random_start   --        --        0.30      0.35
   all runs       31.2      29.7      14.6      17.2
   ============== ========= ========= ========= =========

The throughput figure is unchanged at 132.11 Mpix/s, and ``seconds`` stays
at 40.

Resets from a random start state
--------------------------------

The new run ``random_start`` starts from the simulator's random
initialization, with the seed given twice so that the bench can print it.
It fails if the random initialization is off or the seeds disagree. It
applies the core reset alone, the AXI reset alone, both together and the
core reset alone again, each for exactly 8 ``core_clk`` cycles, and after
each it checks the registers, a table access and a frame against the model.

Before the run could pass, the forward shift's assertions fired before the
first reset, and in about a third of the seeds the line drain's and the row
buffer's did too. All of them now wait for a flag that the first reset sets.
With seed 10 the old forward shift fails at 4 ns on ``read_data_fresh``.
The flags have no load, and synthesis gives the same netlist as before the
change (sha256 ``26be561e``), which the equivalence proof and sign-off's RTL
comparison then judge again.

The mesh pair and its surviving mutant
--------------------------------------

The mutant ``segment_end`` stuck at 0 in the mesh interpolator's pair logic
survives because the branch that it changes, a segment that ends with no
next pair ready, is never reached. Three assertions now check the facts
that the argument rests on, in every run: a table access discards pairs
only between frames, the next pair is valid at most eight cycles after one
is taken (eight was measured), and it is valid whenever a segment ends. A
``bind`` from the testbench was the first choice, but the sign-off command
refuses a bench that reaches inside the design, so the assertions stand in
the RTL. Each was seen to fire on a broken copy: a table access allowed
while busy, and the next pair one cycle and 80 cycles late. The mutant
check simulates the design without its assertions, so the survivor remains,
and coverage confirms that its branch is never taken.

A second survivor appeared while the bench was reworked: ``REACH_MISS``
bit 22 inverted when cleared, which had been caught only by the parity of
the count. The tables run now clears the register with a one-byte write
while idle and reads back 0.

Revision B
----------

Revision B's own checks now run on its final layout and netlist in
``make signoff``: the floorplan and scan rules with its pin rule, the scan
shift through every chain and the four-state check after reset. Three cases
show the pin rule failing:

::

   self-test tests/cases/revb/input_pin_moved.json: failed as it should (pin s_axis_tvalid is not where revision A has it)
   self-test tests/cases/revb/stream_pin_on_east_edge.json: failed as it should (pin m_axis_tvalid is on the east edge, not the north edge)
   self-test tests/cases/revb/stream_pin_over_keepout.json: failed as it should (pin m_axis_tlast is not west of the keep-out)

Its margin on the ready input is the subject of the revision B margin
record.

Final sign-off of both revisions
--------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on commit ``a2c72d3`` and took
36 minutes: it brought both layouts and their views up to date, ran the
whole sign-off of each revision with ``--record``, and then the project's
own checks on both layouts and the check of both revisions' views.

::

   SIGNOFF PASS muslin_dru: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS muslin_dru_revb: 30 passed; not applicable: rebuilt, levels, faults, record
   floorplan check: all passed            (each revision)
   scan: PASS, 8 chains shifted 482 cycles (each revision)
   xcheck: PASS, 9 control outputs known for 400 cycles after a 8-cycle reset (RTL and each netlist)
   revision b slow: 146 ports; 242 slacks compared exactly, from -0.042 ns (m_axis_tdata[13] setup)
                    to +0.034 ns (m_axis_tdata[13] hold); 42 bounded by sign-off; 8 untimed on both sides
   check-views-selftest: 16 passed, 0 failed

.. table:: Sign-off slack in mode func (ns)

   ========= ========== ========== ========== ========== ========== ==========
   revision  setup slow setup typ  setup fast hold slow  hold typ   hold fast
   ========= ========== ========== ========== ========== ========== ==========
   A         +0.767     +2.516     +3.157     +0.341     +0.197     +0.104
   B         +0.265     +1.352     +1.988     +0.341     +0.197     +0.104
   ========= ========== ========== ========== ========== ========== ==========

Revision A, five worst setup endpoints at the slow corner:

::

   +0.767  u_sampler.slot_3[1]$_DFF_P_/Q -> u_sampler.smp_depth[6]$_DFF_P_/D
   +0.953  u_sampler.slot_3[1]$_DFF_P_/Q -> u_sampler.smp_depth[5]$_DFF_P_/D
   +0.959  u_sampler.slot_3[1]$_DFF_P_/Q -> u_sampler.smp_depth[3]$_DFF_P_/D
   +0.972  u_sampler.slot_3[1]$_DFF_P_/Q -> u_sampler.smp_depth[9]$_DFF_P_/D
   +1.059  u_disparity.u_recip_ram.g_256x32.u_macro/A_DOUT[15] -> u_disparity.table_word[15]$_DFF_P_/D

Revision B, five worst setup endpoints at the slow corner:

::

   +0.265  m_axis_tready -> u_stream_out.used[4]$_DFF_PP0_/D
   +0.337  m_axis_tready -> u_stream_out.issue_credit$_DFF_PP0_/D
   +0.419  m_axis_tready -> u_stream_out.g_entry[3].u_gate.u_cell/GATE
   +0.446  m_axis_tready -> u_stream_out.g_entry[1].u_gate.u_cell/GATE
   +0.502  m_axis_tready -> u_stream_out.g_entry[8].u_gate.u_cell/GATE

Five worst hold endpoints at the fast corner, the same in both revisions,
since the ECO left these paths alone:

::

   +0.104  u_disparity.info[6][14]$_DFF_P_/Q -> u_row_buffer.g_slot[9].capture[25]$_DFF_P_/SCD
   +0.105  u_disparity.info[6][22]$_DFF_P_/Q -> u_row_buffer.g_slot[9].capture[27]$_DFF_P_/SCD
   +0.106  u_disparity.info[7][16]$_DFF_P_/Q -> u_row_buffer.g_slot[9].capture[29]$_DFF_P_/SCD
   +0.109  u_stream_out.g_entry[0].word[9]$_DFF_P_/Q -> u_stream_out.g_entry[1].word[8]$_DFF_P_/SCD
   +0.109  u_stream_out.g_entry[10].word[17]$_DFF_P_/Q -> u_stream_out.g_entry[4].word[16]$_DFF_P_/SCD

.. table:: Before and after this closure

   ============================== ============ ============
   figure                         before       after
   ============================== ============ ============
   bench, all runs (s)            36.8         13.4
   bench runs                     6            7
   mutants caught, all            93%          100%
   mutants caught, control        95%          95%
   revision B setup, slow (ns)    +0.084       +0.265
   revision B cells changed       40           46
   open items                     2            0
   ============================== ============ ============

The bench figures are the sign-off command's ``rtl_simulation_s`` in the
whole runs of revision A before (commit ``e670fe4``) and after. The
revision B run measured 18.4 s for the same runs. The figures of the layouts
themselves did not move: revision A's DEF is the same file as in the
freeze sign-off, and revision B differs only by the margin ECO.

Release run
-----------

A clean clone of commit ``13377e6`` ran ``make signoff
SIGNOFF_ARGS=--release`` in 18 minutes 48 seconds. It rebuilt both layouts
to the same DEF files (sha256 ``dee33a0a`` and ``58074562``) and passed
the release bars and the record check at both revisions, and every own
check after them:

::

   SIGNOFF PASS muslin_dru: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS muslin_dru_revb: 30 passed; not applicable: lock, rebuilt, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells

The lock was not applicable there because the clone had no lock folder
beside it. The extra DRC rules ran and passed in the runs of ``a2c72d3``.
The worst slack of the release run equals that of the record runs, so the
table row gives revision B's figures, the worse of the two.

