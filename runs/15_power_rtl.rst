Power: macros left idle and registers gated
===========================================

Causes 1, 2, 3 and 5 of the power analysis of release 1.0 are mended in the
RTL. Function, throughput and latency are unchanged: the locked testbench
passes all seven runs with the same figures (132.11 Mpix/s), and the rules
are written into the Muslin-DRU specification (Disparity converter, Forward
shift, Row buffer and window, Memories). No port or register changes, so the
interface specification stays as it is.

Changes
-------

Row buffer
   It keeps the slot and word of its last macro read. A request for that
   word, with no write to that slot since, leaves the macro idle, and the
   slot's capture register takes the held macro output once more. The data
   path from the macro to the sampler is the same for both kinds of read.

Reciprocal table
   The address register now keeps the address of the last read, and a pixel
   with the same address leaves the macro idle. Any access of the register
   file clears the held state.

Shift buffer
   A sample whose word matches a valid sample one to three edges ahead skips
   its read, because that word will be in the write or history registers by
   the compare. These registers now hold each sample's word whether it won or
   lost, and a word is written only once a run of samples on it ends, with
   all mask bits set.

Clock gates
   The forward shift's four capture registers load only at the edge after a
   read of their macro, the line drain's data and address registers only
   while a line drains, and ``K`` only at a frame start. Each group has its
   own latch clock gate with ``scan_en`` as test enable.

Results
-------

The first column is release 1.0's sign-off run. The others are sign-off's
power and IR groups on layouts built by ``make final`` from the RTL as it
stood, with the flow of release 1.0.

.. table:: Workload power by group (mW)

   ===================== ======= ================= =====================
   group                 1.0     row buffer, table shift buffer runs
                                 and clock gates   (commit ``bc5a7eb``)
   ===================== ======= ================= =====================
   total                 36.028  28.142            25.808
   macros                17.153  10.099            7.453
   registers             11.197  10.030            9.983
   clock network         5.394   5.643             6.063
   combinational         2.285   2.371             2.308
   row buffer macros     8.775   4.250             4.251
   reciprocal table      3.391   0.860             0.860
   shift buffer macros   4.833   4.834             2.188
   line drain registers  1.470   0.640             0.636
   forward shift regs    2.954   2.613             2.657
   disparity registers   2.899   2.803             2.756
   ===================== ======= ================= =====================

The macro accesses of the workload, from ``make power-probe`` on the RTL of
commit ``bc5a7eb`` against release 1.0:

.. table:: Macro accesses on the workload

   ================= ======================= =======================
   macro             release 1.0             1.1
   ================= ======================= =======================
   reciprocal table  781,552 reads           189,897 reads
   row buffer        768,866 reads,          210,076 reads,
                     196,608 writes          196,608 writes
   shift buffer      1,159,093 reads,        777,703 reads,
                     1,160,205 writes        778,874 writes
   ================= ======================= =======================

Each saving follows the count of reads and writes that the analysis found
repeated: 75.7% of the table's reads, 72.7% of the row buffer's and about
half of the shift buffer's build reads and merge writes. The shift buffer's
saving shows at sign-off as 2.6 mW, though by access count it is 3.8 mW at
the Liberty's energies, for the reason given in the analysis.

The new clock gates add cells to the clock network, which rose by 0.67 mW.
The next record takes that back and more.

Checks
------

- The sign-off checks of the function (bench, coverage, mutants, gate-level
  simulation, equivalence, the RTL check) pass on the final RTL in the
  whole sign-off of release 1.1 (closure record).
- The forward shift has three new assertions: a sample that skipped its read
  finds its word forwarded (``skipped_read_forwarded``), and a word that is
  not written is taken over by the sample behind (``dirty_word_handed_on``,
  ``dirty_word_kept``). The row buffer and the disparity converter check that
  a request which leaves the macro idle asks for the word read last
  (``held_word_read_last``). Each was seen to fail on a broken copy: a
  forward shift that skipped reads without checking the valid bit, and a row
  buffer and a converter that compared one address bit too few. The first
  version of the hand-over rule carried the write duty past an empty stage,
  and the two hand-over assertions failed on it in five of the seven runs
  before it was mended.
- Mutants score 100% (30 of 30) over all modules and 80% (16 of 20) in
  control logic, against bars of 26 and 14 (release 1.0: 100% and 95%).
  Survivors 96 and 108 lie in the new logic and only clear or set a held
  flag at other times, so a macro is enabled more or less often and no
  output differs. Survivor 93 (the table's held flag stuck at 1) would give
  a wrong reciprocal only to a first pixel after a table access whose
  address equals the last pixel's. The locked testbench has no such
  sequence. ``held_word_read_last`` states the rule, but no run reaches the
  case, so it stays a listed miss. Survivor 103 is release
  1.0's, with its argument in the README.
