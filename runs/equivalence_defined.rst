Equivalence with every read defined
===================================

The engine's two equivalence jobs let an x of the reference take any value,
because at ``MATRIX_N`` = 24 the matching and the cover index 24-entry
tables with 5-bit pointers. Synthesis warns of five such reads, and they are
the only places where the engine's RTL yields x:

.. list-table::
   :header-rows: 1

   * - Read (line in the frozen RTL)
     - Table
     - Pointer
   * - ``bira_match.sv`` line 87, ``new_cols[...]``
     - ``new_cols``, 24 bits
     - ``row_partner`` entry of row i
   * - ``bira_match.sv`` line 137, ``parent[flip_col]``
     - ``parent``, 24 entries
     - ``flip_col``
   * - ``bira_match.sv`` line 138, ``row_partner[flip_row*INDEX_W +: INDEX_W]``
     - ``row_partner``, 120 bits
     - ``flip_row``
   * - ``bira_match.sv`` line 139, ``row_matched[flip_row]``
     - ``row_matched``, 24 bits
     - ``flip_row``
   * - ``bira_cover.sv`` line 60, ``new_rows[...]``
     - ``new_rows``, 24 bits
     - ``col_partner`` entry of column j

The pointers are only ever written with codes below 24, but the check
starts each register in any state, so codes 24 to 31 count. We ran the engine job
on the synthesized netlist of commit fd8c445 without the key. It gave no
answer after 374 s (exit 2). It named 280 compare points that differ, all in
``u_match`` (``match_done``, ``match_status`` and ``reached_rows``), with
suspect cells on the path flip. The reference also holds 12 x constants as
the unused default of case multiplexers in ``u_reduce``, ``u_match`` and
``u_result``, whose hold input covers every case that no arm takes. The run
without the key passes with them in place, so they cannot change a register.

Fix
---

Each table that a pointer reads is zero-extended by a size cast to all
``2^INDEX_W`` codes (``new_cols_padded``, ``parent_padded``,
``row_partner_padded``, ``row_matched_padded`` and ``new_rows_padded``), so
a code past ``MATRIX_N`` reads 0. Reads below ``MATRIX_N`` are unchanged, and
no port, register, reset or branch was added or renamed. At ``MATRIX_N`` = 32
the cast changes nothing. Synthesis gives no warning on the new RTL, and the
engine jobs drop the key. The top's job named the checker's default for x,
which changes nothing, so that line goes as well.

A netlist of the old RTL does not pass against the new RTL without the key
(no answer after 391 s, the same 280 points). Every layout built before this
change must therefore be rebuilt from the new netlist before the placed job
can pass.

Results
-------

Both builds were synthesized and placed in separate build folders with the
same scripts, constraints and layout settings. The placed figures are the
flow's placed timing report (slow corner for setup, fast for hold, placement
parasitics, ideal clocks).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - Defined reads
   * - engine job, synthesized netlist, no don't-care
     - no answer after 374 s
     - equivalent, 6 s
   * - engine job, synthesized netlist, with don't-care
     - equivalent, 6 s
     - not needed
   * - placed engine job, no don't-care
     - not run
     - equivalent, 5 s
   * - top job
     - equivalent, 1 s
     - equivalent, 1 s (same netlist)
   * - engine cells without buffers and ties
     - 29,107
     - 29,063
   * - logic cells / buffers
     - 21,016 / 1,757
     - 20,972 / 1,474
   * - registers / clock gates
     - 7,458 / 633
     - 7,458 / 633
   * - synthesized area (um2, memories included)
     - 827,208
     - 822,990
   * - slack in synthesis's layout estimate (ns)
     - +0.04
     - +0.02
   * - worst slack in synthesis, ideal clock (ns)
     - -0.108
     - -0.407
   * - placed and repaired, setup / hold WNS (ns)
     - +0.59 / +0.06
     - +0.53 / +0.06
   * - placed area (um2)
     - 1,022,933 (54%)
     - 1,029,316 (55%)

The worst ideal-clock path of synthesis is the path flip of the matching in
both builds, from ``flip_col`` through the parent and pointer tables back to
``match_status``, ``flip_col`` or ``state``. We synthesized trial variants
that filled each group of reads with x, zeros or a copy of the last entries,
and this figure moved between -0.62 and +0.44 ns without a pattern, while the
layout estimate met the clock in every one. After placement and repair the
worst setup endpoints of both builds are ``u_front.s3_col_count``. Read with
the slow library alone on the repaired placements, the matching's worst
setup endpoint has +1.08 ns before and +1.05 ns after.

Both trial sizes also pass the engine job without the key: ``MATRIX_N`` = 32
in 8 s and 40 in 11 s.

The function checks of the sign-off command pass on the new RTL, with
coverage as before (engine 831 of 836 lines and 292 of 294 branches, top
1,243 of 1,250 lines and 463 of 468 branches):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 109 s
   SIGNOFF PARTIAL bira_engine (not signed off): 4 passed; not run: mutants, ...

   PASS  coverage     3 of 3 items passed, 117 s
   SIGNOFF PARTIAL bira_top (not signed off): 4 passed; not run: mutants, ...

The model tests (43) and the four-state run of the RTL also pass.

Not run
-------

- Mutants, the gate-level runs and the rest of the sign-off.
- Clock tree, routing and the routed engine. The placed job ran on a
  placement made for this comparison, not on the layout that CI checks.
- The synthesized area was not broken down by unit, so the share of the
  change in the 44 fewer logic cells is not known.
