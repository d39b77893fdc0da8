Macro enables
=============

The specification requires that no SRAM is enabled in a cycle without an access, and the testbench checks it from the macro models.
The check uses no hierarchical reference into the design, so it runs unchanged on the RTL and on flattened netlists.

Each model instance enrolls itself in ``dru_macro_count_pkg`` under its ``%m`` path and counts every clock edge at which an enable pin is not low.
A single-port macro counts a cycle with ``ce_in`` high, as a read or a write by ``we_in``.
A two-port macro counts each port on its own clock, so a cycle with both a read and a write counts twice.
An enabled edge whose pins request neither a known read nor a known write (an unknown ``ce_in``, ``we_in``, ``wen_in`` or ``ren_in``) is an ``$error`` once the testbench has started counting.
The counts restart at every rise of ``core_rst_n``.
A core reset keeps the macro contents and treats them as empty, and no sweep clears them afterwards, so the window opens at the rise itself and includes the cycles in which the synchronized reset is still asserted.

The ``+test=idle`` and ``+test=quarter_load`` runs print one line per macro at their end.
The idle run fails when any of the eleven macros has a nonzero count, and both runs fail unless exactly six fakeram7_64x256, one fakeram_256x128, three fakeregfile_32x46 and one fakeregfile_64x64 models have enrolled, so a netlist run without the models cannot pass.
The descriptor cache is held to the idle rule with the others, because neither of its accesses (an intake write, a splitter read) happens with no descriptor on the link.

Results
-------

The sign-off bench runs on the RTL printed these counts, and the simulator gave the same on the RTL and on the placed netlist (``8_repair``) with the kit's cell models.
In idle every count is zero from the rise of ``core_rst_n`` to the end of 3,000 fabric cycles of polling.
Quarter load runs 40 chained 4 KB descriptors of one stream, and its counts run from the rise of ``core_rst_n`` to the end of the run.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Idle enabled
     - Quarter load enabled
     - Quarter load reads
     - Quarter load writes
   * - ``u_stage_0`` to ``u_stage_3``, each
     - fakeram7_64x256
     - 0
     - 2,640
     - 1,320
     - 1,320
   * - ``u_held_data_lo``
     - fakeram7_64x256
     - 0
     - 80
     - 40
     - 40
   * - ``u_held_data_hi``
     - fakeram7_64x256
     - 0
     - 0
     - 0
     - 0
   * - ``u_held_mask``
     - fakeregfile_64x64
     - 0
     - 80
     - 40
     - 40
   * - ``u_desc_cache``
     - fakeram_256x128
     - 0
     - 160
     - 80
     - 80
   * - ``u_ckpt_count``, ``u_ckpt_dptr``, ``u_ckpt_poff``, each
     - fakeregfile_32x46
     - 0
     - 0
     - 0
     - 0

In quarter load the 40 pages take 2,640 R beats, 66 per page, which the staging macros take as 1,320 pair writes and 1,320 entry reads.
No staging cycle is enabled without one of them.
The tail held at each source page boundary has bytes 0 to 31 of its line, and the next chunk's first line completes it, so ``u_held_data_hi`` is never enabled.
No fault occurs, so the checkpoint macros stay off.

Failing case
------------

``make sram-enable-case`` applies ``tests/cases/stage_enable_stuck.sed`` to a copy of ``rtl/dru_stage.sv``, which ties the enable of ``u_stage_0`` high, and runs ``+test=idle`` on it in the simulator.
The target passes only when the run ends in BENCH FAIL with the count error on ``u_stage_0``::

   macro dru_tb.dut.u_stage.u_stage_0.g_64x256.u_macro fakeram7_64x256: enabled 3, reads 0, writes 3
   %Error: 6159000: idle: dru_tb.dut.u_stage.u_stage_0.g_64x256.u_macro enabled 3 times after core_rst_n rose
   BENCH FAIL

Only three edges are counted because the staging unit's clock gate closes once the synchronized reset falls, and the macro's clock stops with it.
The three are the edges after the rise of ``core_rst_n`` while that reset still holds the gate open.
The case takes about a second.

Open
----

With these pins a known enable always selects a read or a write, so the per-edge ``$error`` can only fire on an unknown pin in a four-state run.
In two-state runs the requirement rests on the idle rule and the printed counts.
Whether each read's data is used by a later stage is not visible at the macro pins and is left to assertions in the RTL.
The gate-level runs of the sign-off bench (synthesized and routed netlists from random starts) were not repeated with the models changed.
The sign-off ``macros`` check could not run in this tree, which has no ``build/flow/12_eco.def``, so its elaboration of the models with ``fakeregfile_32x46`` first was repeated by hand and passed.
