Mutant check with the corners run
=================================

``signoff run signoff/revelry_sce.toml --only mutants -j 4`` on commit d2c591d (RTL unchanged since commit
73f6729; the bench adds ``+test=corners``). It took 570 s.

.. code-block:: text

   all       29 of 30 caught (0 others proved equivalent, 1 set aside)   bar 26
   control   15 of 20 caught (2 others proved equivalent)                bar 14

The same draw at commit 73f6729 caught 24 of 30 and 15 of 20. The five general survivors that the new run
catches, with the first error it prints for each:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - mutant
     - first error in ``+test=corners``
   * - 4, ``sce_copy_seq.sv:137``
     - write to page 0x0050049 line 0 forwarded while the copy of that line is issued and not done
   * - 5, ``sce_intake.sv:217``
     - update behind input: the write of map b, accepted before the delete of map a, stayed on page
       0x0050000: its count check saw the delete
   * - 12, ``sce_fwd.sv:60``
     - copy request to page 0x005006d line 0 before its breaking write was forwarded
   * - 25, ``sce_count_bank.sv:375``
     - page 0x0044085 count 3: sharing gives 4 less between 0 and 0 finished copies from it
   * - 28, ``sce_count_bank.sv:416``
     - write tag 0x40a of map 616 broke page 0x00444fd whose count was at most 1

Survivors: general 9, ``sce_meta_arb.sv:58``, equivalent at the interface (specification, Mutants); control
90 ``sce_upd_rsp.sv:61``, 91 ``sce_copy_table.sv:693``, 99 ``sce_remap_table.sv:114``, 106
``sce_remap_table.sv:95`` and 108 ``sce_cfg_bridge.sv:82``, which no case was written for.

On the same commit ``--only bench`` passes all eleven runs (15 of 15 items, figures unchanged:
81 host and 99 update operations per 100 cycles, forward latency 6, 49 copy lines per 100 cycles) and
``--only coverage`` passes (3 of 3 items).

New checks seen to fail
-----------------------

Each was run once on a bad input, in a copy of the RTL under ``build/`` that was not committed:

- Resident-line fill check: with every check of a page at count position 6 answered as a miss,
  ``+test=corners`` and ``+test=random +seed=1`` fail, for example with 'fill of count line 0x0008006, which is resident
  since its fill at cycle 1893 (bank 6 index 0): a miss on a resident line'.
- Every bank at the metadata port: with each count bank requesting its fill before its write-back (the
  early fill response held in the bank), ``+test=corners`` fails on all eight banks, for example 'bank 0
  transferred its write-back as number 8 and its fill as number 0 of 16'; the other runs pass with that
  change. With fills of banks 4 and 5 routed to each other the run stops earlier, in the copier case
  ('clone into map 84 not answered').
- The other four cases fail on mutants 4, 5, 12, 25 and 28 above, through the sign-off mutant netlist, and
  mutant 12 also through the same change made by hand in the RTL copy.
