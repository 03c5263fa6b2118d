Power analysis of release 1.0
=============================

Release 1.0 takes 36.03 mW on the bench workload (one 1024 x 768 frame at
full rate, 798,407 core clock cycles), from the sign-off power check of
revision A on its routed layout. Internal power is 30.63 mW, switching power
5.39 mW and leakage under 0.01 mW. This record says where that power goes and
why, before any change. It rests on three runs:

- the sign-off power check of release 1.0's layout (the same 36.03 mW as a
  clean-clone sign-off of commit 505ec86, whose built files are release
  1.0's);
- ``make power-tables`` on that run and layout, which runs
  ``scripts/power_breakdown.py`` and a slack listing at the slow corner
  (``flow/muslin_dru/power_slack.tcl``);
- ``make power-probe POWER_PROBE_REV=13377e6``, the workload run of the RTL of
  release 1.0 with a probe bound into the design (``tests/power/probe.sv``)
  that counts every macro access and tells repeated ones apart.

By kind and by unit
-------------------

.. table:: Power by kind, release 1.0

   ============== ====== ====== ======
   kind           cells  mW     share
   ============== ====== ====== ======
   macros         16     17.153 47.6%
   registers      3,056  11.197 31.1%
   clock network  664    5.286  14.7%
   clock gates    45     0.109  0.3%
   combinational  16,747 2.285  6.3%
   total                 36.028
   ============== ====== ====== ======

Fill, decap and antenna cells (102,684 of them) are left out of the count and
take nothing. Sign-off's own groups put the clock gates into the clock
network (5.39 mW).

.. table:: Power by unit, release 1.0 (mW)

   ================== ====== ========= ============= ============= =====
   unit               macros registers clock network combinational total
   ================== ====== ========= ============= ============= =====
   row buffer         8.775  0.532     0.584         0.328         10.24
   forward shift      4.833  2.954     1.146         0.575         9.51
   disparity          3.391  2.899     1.354         0.740         8.38
   mesh interpolator  0.154  1.493     0.733         0.386         2.79
   line drain         0      1.470     0.603         0.038         2.11
   all others         0      1.849     0.866         0.218         3.00
   ================== ====== ========= ============= ============= =====

A combinational or clock cell counts to the unit of most of the registers and
macros that it drives, so the clock tree's root buffers count to the row
buffer.

Macros
------

A macro spends its energy on the clock edges where it is enabled: 26.0 pJ for
a read of a 256x32 macro and 49.6 pJ for a 256x64, and 33.4 and 63.4 pJ for a
write. An idle edge costs 0.30 pJ while ``A_REN`` is high and nothing while it
is low.

.. table:: Macro accesses on the workload, release 1.0

   ================= ======== ========== ============ ============================
   macro             mW       reads      writes       reads the function needs
   ================= ======== ========== ============ ============================
   reciprocal table  3.391    781,552    256          189,897 (a new address)
   row buffer (10)   8.775    768,866    196,608      210,076 (a new slot or word)
   shift buffer (4)  4.833    1,159,093  1,160,205    381,390 reads and as many writes fewer
   mesh table        0.154    26,124     256          all
   ================= ======== ========== ============ ============================

- The reciprocal table is read for every valid pixel of nonzero depth. 591,655
  of its reads (75.7%) repeat the address of the read before, with no table
  access between, so the macro output already holds the word.
- The sampler reads the row buffer for every output pixel inside the reach.
  558,790 of its reads (72.7%) ask for the slot and word of the read before,
  with no write to that slot between. A 64-bit word holds four pixels, and
  neighbouring output pixels mostly take neighbouring source columns.
- Each shift buffer macro sees about 191,500 build reads and as many merge
  writes, 98,304 drain reads and drain clears, and 278 clears after resets.
  381,390 of the 765,877 build reads (49.8%) are for the word of the sample
  just ahead, and the compare takes all of these from a forwarded word
  instead of the read. The sample behind then writes the same word again one
  cycle later.

Sign-off computes the macros' clock pin energy from the duties of ``MEN``,
``WEN`` and ``REN`` as if the three were independent. The shift buffer's ports
tie ``MEN`` to ``REN`` (port A) and to ``WEN`` (port B), so their energy comes
out as the square of the access rate. Over all macros, sign-off's figure is
16.09 mW where the accesses at the Liberty's energies give 23.83 mW. Any cut
in shift buffer accesses therefore shows in sign-off at less than its real
size. We judge each change by sign-off's figure all the same, since that is
the figure that the goal is held to.

Registers and clock gates
-------------------------

Of the 2,929 core clock registers, 1,555 (53%) sit behind one of 45 clock
gates and take 2.0 mW. The other 1,374 are clocked every cycle and take
9.1 mW, about 6.6 uW each, of which about 5.8 uW is the clock pin itself. The
busiest gates (the interpolator's pixel and output gates, the output port
gate) are open 98.5% of the cycles. The row buffer's capture gates are open
9.6% of the cycles and the output FIFO's entries almost never.

.. table:: Registers clocked every cycle whose value rarely moves, release 1.0

   ============================================= ========= ===== ===================================
   registers                                     bits      mW    they change
   ============================================= ========= ===== ===================================
   forward shift capture at the macro pins       128       0.753 only after a read (36% of cycles)
   line drain word, filled word, write data      192       1.049 only while a line drains (25%)
   line drain addresses and last column          48        0.293 only while a line drains
   disparity ``K`` (``scale``)                   24        0.139 at a frame start
   row and frame counters, FIFO pointers         about 100 0.4   at row and frame events
   forward shift clear address                   8         0.048 for 256 cycles after a reset
   ============================================= ========= ===== ===================================

Clock network
-------------

The core clock tree has 606 cells and takes 4.67 mW; the axi_clk tree 0.11 mW
and the macro tree 0.51 mW. Its 432 leaf buffers alone take 2.64 mW. The
registers see 8 to 9 clock cells between the port and their clock pin, where
four levels of buffers with the fanout limit of 8 reach 4,096 pins. The tree
builder, asked to time the data paths, deepens the tree so that launch and
capture share more clock path (its own message is in the tool log excerpts).

The tree uses 19 buf_16 (0.84 mW) and 223 buf_8 (1.17 mW). Screened against
each cell's load (pin and wire capacitance from the layout, transitions from
the typical Liberty), 294 clock cells give an edge well sharper than the
registers get from the tree as a whole, and a smaller size would serve them.
These take 1.62 mW, 0.89 mW of it internal.

Data cells
----------

Repair left 1,379 data cells of drive 2 and up. They take 0.83 mW in all, and
1,267 of them (0.83 mW) lie on paths with more than 1 ns of setup slack at the
slow corner. Repair did upsize cells where slack is large, but little power
is at stake.

Answers
-------

.. table:: Questions on release 1.0

   ================================================ ==================================================
   question                                         answer
   ================================================ ==================================================
   Does the sampler read a row buffer word for      Yes. 72.7% of its reads repeat the slot and word
   every output pixel, even when the word that it   of the read before.
   holds already contains the next sample?
   Does the reciprocal table read for an invalid    Not for depth 0, which never asks for a lookup.
   (0) depth or an unchanged address?               It does for an unchanged address: 75.7% of its
                                                    reads.
   Do both shift buffer ports run on cycles that    No. Each port's ``MEN`` is low on such cycles, and
   need neither?                                    with ``REN`` and ``WEN`` low as well the macro
                                                    spends nothing on that edge. Half the build reads
                                                    and merge writes serve the word of the sample
                                                    just ahead, though.
   Which registers are clocked every cycle but      The forward shift capture, the line drain's data
   change only at a row or frame event, or while a  and addresses, ``K``, the clear address and the
   table loads?                                     row and frame counters (table above).
   Are the tree's buf_16 and buf_8 sized for their  No. 294 clock cells, nearly all buf_16 and buf_8,
   loads?                                           give a sharper edge than their loads need.
   Does the register tree have more levels than     Yes. 8 to 9 cells deep where 5 would do, because
   the skew needs?                                  the builder trades power for shared clock path.
   Did repair upsize data cells on paths with       Yes, 1,267 cells of drive 2 and up have more
   large slack?                                     than 1 ns, but they take only 0.83 mW in all.
   ================================================ ==================================================

Causes, ranked
--------------

.. table:: Causes by the saving that each can give

   == ============================================= ========= ================================== =====
   #  cause                                         mW        fix                                taken
   == ============================================= ========= ================================== =====
   1  row buffer reads of the word already held     about 5   keep the last slot and word, leave yes
                                                              the macro idle on a repeat
   2  reciprocal reads of the address already held  2.6       keep the last address              yes
   3  shift buffer reads and writes of the word of  1 to 2    skip the read when the word is     yes
      the sample just ahead                                   forwarded, write a run of samples
                                                              on one word once
   4  register tree deeper and cells larger than    about 1.5 tree without data-path timing,     yes
      the loads need                                          buffers of sizes 2 to 8
   5  registers clocked every cycle that move       1.6       clock gates on the forward shift   yes
      rarely (line drain, forward shift capture, K)           capture, the line drain's data
                                                              and ``K``
   6  data cells larger than their paths need       under 0.8 sizing recovery with a slack       yes
                                                              floor
   7  row and frame counters clocked every cycle    0.3       a gate per counter                 no
   8  idle edges with ``REN`` high (single-port     0.4       drive ``REN`` from the enable      no
      macros)
   == ============================================= ========= ================================== =====

Cause 7 is left, because each counter has 4 to 10 bits and a gate with its
own tree costs about as much as it saves. Cause 8 is left as well. Driving
``REN`` low on idle edges saves 0.30 pJ an edge by the Liberty, but because
sign-off takes ``MEN`` and ``REN`` as independent it would then also count each
real read at a fraction of its energy, and the figure would fall by far more
than the power does.

Not run or not checked here: the power at other corners, glitch power (the
workload runs without cell delays), and the screen of oversized clock cells
against a tree actually rebuilt with the smaller sizes (see the clock tree
record).
