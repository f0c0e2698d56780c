===================================================
r21: clock skew of larches_bfe6 after its own table
===================================================

The derivative's skew rose from 42.0 ps at its first full pass (r17) to 66.5
ps of the 80 ps allowed at its closing (r18), after its own memory derate
table came in. We rebuilt both layouts from an empty build at commit cac5629
with ``make TOP=larches_bfe6 ROUTE_THREADS=4 eco``: build A with
``constraints/larches_bfe6_sram_derates.sdc`` set for the run to the shared
table's 1.75 (what r17 read), and build B with the table as committed (1.80).
A gave r17's figures again and B gave r18's: the same ECO line, the same skew
and insertion delay from ``make TOP=larches_bfe6 check-clock-tree`` and the
same hold buffer count, and B the sign-off slacks that ``runs/signoff.csv``
records.

.. code-block:: text

   A  ECO before  setup WNS    22.5 ps, hold WNS     4.7 ps, limits broken: slew 0, capacitance 0, fanout 0
   A  clock_tree: PASS insertion 254.0 ps (limit 350), skew 42.0 ps (limit 80) over 6345 clk sinks at SS on final.def, SPEF
   B  ECO before  setup WNS    18.5 ps, hold WNS     8.5 ps, limits broken: slew 0, capacitance 0, fanout 0
   B  clock_tree: PASS insertion 257.8 ps (limit 350), skew 66.5 ps (limit 80) over 6345 clk sinks at SS on final.def, SPEF

Where the skew came from
========================

The per-sink arrivals at SS with the extracted parasitics show that the
earliest sinks are SRAM clock pins, not registers. Over the registers alone
the spread was 36.0 ps in A and 41.1 ps in B.

.. list-table::
   :header-rows: 1

   * - Sink
     - A (ps)
     - B (ps)
   * - earliest register
     - 218.0 (codebook pair select)
     - 216.7 (shift table, behind its clock gates)
   * - codebook bank 0, ``u_high`` / ``u_low`` clock pins
     - 226.1 / 231.3
     - 191.3 / 195.3
   * - earliest other SRAM clock pin
     - 212.0 (bank 3 ``u_high``)
     - 211.7 (bank 2 ``u_high``)
   * - registers below the SSB clock gate
     - 233.0 to 254.0
     - 241.3 to 257.8
   * - latest sink
     - 254.0, SSB correlator
     - 257.8, SSB front end

The SRAM clock pins are taken off the tree while it is built, and each then
gets a buffer beside its pin, driven from the net two buffers above the
register leaf nearest the pin (specification, Clock tree). Two levels are
meant to clock the macro with its registers, but the depth of the tree differs
from branch to branch. In A the leaf nearest bank 0 (``clkbuf_leaf_142``) is
four buffers below the trunk, and the SRAM buffers hung on the second of them:

.. code-block:: text

   A  clock_trunk_1 83.8 > clkbuf_leaf_2 BUFx8 125.9 > clkbuf_leaf_21 BUFx12f 153.7 > sram_clock_buffer_0 BUFx4 223.5 > u_high/clk 226.1
   B  clock_trunk_1 87.2 > clkbuf_leaf_0 BUFx24 136.6 > sram_clock_buffer_0 BUFx6f 188.6 > u_high/clk 191.3
   B  clock_trunk_1 87.2 > clkbuf_leaf_0 BUFx24 136.6 > clkbuf_3_0__f BUFx12f 176.2 > clkbuf_leaf_29 BUFx6f > registers 222.4 to 224.9

In B the tree builder drove the south-west quarter from one BUFx24 right below
the trunk, whose next buffer stands 60 um west near the die edge, so the leaf
nearest bank 0 (``clkbuf_leaf_29``) is only three buffers deep. Two levels
above it is the first net below the trunk, and bank 0 was clocked about 30 ps
before the registers around it and 66.5 ps before the latest sink.

The same rule also slowed the latest registers. The four SSB correlator SRAMs
hang below the SSB clock gate, and their buffers (BUFx12f, with 33 to 52 um of
wire each) sat on the first net below that gate in both builds. That load
delays every register under the gate, which are the latest sinks of A and B.

The table changed none of the arrivals itself, because it derates only the
memories' own arcs. It changed the tree through the layout: synthesis reads it
with the functional constraints (32,639 cells in A, 32,612 in B) and every
layout stage reads the SRAM views made from it, so the cells were placed
differently and the tree builder built a different tree (404 tree buffers with
5 BUFx24 in A, 430 with 17 in B). The repairs after the tree did not touch it.
Between the tree stage and the final layout no tree buffer was resized, added
or removed, none moved by more than 1.3 um, and every hold buffer stands on a
data path. The early bank 0 clock eased hold at that bank's inputs, which is
most of the drop from 971 to 851 hold buffers (405 to 307 at SRAM inputs).

Fix
===

``flow/post_cts.tcl`` now picks the net by timing (commit e60bba1, with the
climb's bounds tidied in 65ffa79, which gave the same tree and final layout on
both levels). For each
SRAM it creates the buffer beside the clock pin, hangs it in turn on each net
from the nearest leaf's input up to the last tree buffer below the trunk or
the clock gate, and keeps the net that brings the SRAM's arrival nearest the
mean arrival on that leaf, by the placement estimate. The leaf net itself is
never tried, and above the leaf's input only nets driven by tree buffers are,
so that no SRAM buffer loads the trunk or a clock gate. The tree stage's log
gives each choice:

.. code-block:: text

   SRAM clock: u_bfe.u_codebook.g_split_bank\[0\].u_bank.u_high by BUFx6f_ASAP7_75t_L from clknet_3_0__f_clock_trunk_1_out at 252.8 ps, leaf clkbuf_leaf_29_clock_trunk_1_out 3.2 um away at 241.3 ps (tried clknet_3_0__f_clock_trunk_1_out 252.8, clknet_leaf_0_clock_trunk_1_out 204.6)
   SRAM clock: u_bfe.u_ssb.u_correlator.u_even0.u_macro by BUFx12f_ASAP7_75t_L from clknet_2_0__f_u_bfe_u_ssb__126_ at 253.7 ps, leaf clkbuf_leaf_7_u_bfe_u_ssb__126_ 20.9 um away at 247.3 ps (tried clknet_2_0__f_u_bfe_u_ssb__126_ 253.7, clknet_0_u_bfe_u_ssb__126_ 221.5)

The correlator SRAMs moved one level down below the SSB gate, and the
registers under it now arrive at 230.8 to 243.3 ps in place of 241.3 to 257.8.
The eight-lane macro had the same fault at cac5629: its codebook bank 0 was
clocked at 204.1 ps, against registers from 237.1 to 270.1 ps.

Both levels were built to the ECO stage at each commit. Skew and insertion are
the project's ``check-clock-tree`` on the final DEF and SPEF, hold buffers
``report-hold-buffers``, and slacks and the sign-off clock figures come from
``signoff run signoff/LEVEL.toml --only slack,clocks``, which gives sign-off's
own clock skew and mean latency beside the slacks.

.. list-table::
   :header-rows: 1

   * - Figure
     - larches_bfe6, A: cac5629, table at 1.75
     - larches_bfe6, B: cac5629
     - larches_bfe6, e60bba1
     - larches_bfe, cac5629
     - larches_bfe, e60bba1
   * - skew, own check
     - 42.0 ps
     - 66.5 ps
     - 29.4 ps
     - 66.0 ps
     - 31.4 ps
   * - insertion, own check
     - 254.0 ps
     - 257.8 ps
     - 246.6 ps
     - 270.1 ps
     - 267.7 ps
   * - register spread alone
     - 36.0 ps
     - 41.1 ps
     - 27.6 ps
     - 33.0 ps
     - 24.5 ps
   * - earliest sink
     - 212.0 ps, SRAM
     - 191.3 ps, SRAM
     - 217.2 ps, register
     - 204.1 ps, SRAM
     - 236.2 ps, register
   * - sign-off clock skew / latency
     - not run
     - 37.6 / 214.4 ps
     - 26.4 / 211.3 ps
     - 30.0 / 234.9 ps
     - 22.8 / 230.4 ps
   * - setup at SS, sign-off
     - not run
     - +23.2 ps
     - +27.1 ps
     - +26.7 ps
     - +26.0 ps
   * - hold at SS / FF, sign-off
     - not run
     - +22.9 / +7.4 ps
     - +21.7 / +6.2 ps
     - +18.7 / +0.6 ps
     - +23.7 / +1.4 ps
   * - ECO stage, before its repair, setup / hold
     - +22.5 / +4.7 ps
     - +18.5 / +8.5 ps
     - +23.8 / +6.7 ps
     - +20.5 / +0.1 ps
     - +18.8 / +3.0 ps
   * - hold buffers (limit 1,876)
     - 971
     - 851
     - 1,062
     - 784
     - 1,040
   * - of them at SRAM inputs
     - 405
     - 307
     - 422
     - 270
     - 377

The skew of both macros is now well inside its limit. The hold buffers rose by
211 on the derivative and 256 on the eight-lane macro, and stay under the
limit. At the SRAM inputs (115 and 107 more) the cause is plain: the SRAMs are
now clocked with their registers, as the specification asks, and not up to 30
ps ahead of them. The rest are on functional register paths (271 to 371, and
250 to 392), which we did not trace to their branches. The derivative's stage
slack spread fell from 65.7 ps in r18 to 48.4 ps, and its broadcast fan-out is
15 as before.

We also tried choosing the buffer size along with the net, from the tree's
own buffer list. It brought every SRAM within 3 ps of its leaf at the tree
stage but gave 29.8 ps of skew and 1,084 hold buffers on the derivative, so it
was left out.

Not checked
===========

Only the slack and clock groups of sign-off ran on the new layouts. Every
figure that ``runs/signoff.csv`` records for either level (slacks, cell area,
wire length, power) will move with the new trees, so its rows must be written
again from a whole run. Build A was not signed off. The eight-lane layouts
here are built from the current RTL, so neither is release 1.4's layout.
