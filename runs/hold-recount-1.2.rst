Hold cells of release 1.2, recounted with the corrected kinds
=============================================================

Release 1.2's count walked back from each hold cell through hold cells only, so a cell behind an input port's buffer (``input*``) was filed by what its chain reached, most often as a register path.
``scripts/hold_cells.py`` now walks back through buffers as well; ``--hold-cells-only`` gives the old walk.
Both walks were run on release 1.2's netlists from its release run (release commit cccac66): the final layout ``12_eco.v``, and the tree stage, whose netlist ``make hold-cells LAYOUT_STAGE=10_cts`` writes from ``10_cts.odb``.

.. csv-table::
   :header: "Kind", "Tree stage, old walk", "Tree stage, corrected", "Final, old walk", "Final, corrected"
   :delim: |

   port input | 431 | 547 | 443 | 674
   SRAM input | 576 | 576 | 720 | 720
   scan input | 2 | 2 | 14 | 2
   register to register | 240 | 124 | 390 | 171
   no end | 0 | 0 | 0 | 0
   total | 1,249 | 1,249 | 1,567 | 1,567

On the final layout 231 cells move to the port kind: 219 from register paths and 12 from scan links, the latter behind the ``scan_in`` port buffers at the head of the chains.
The port figure of the corrected count, 674, is release 1.3's bar for input port cells.
``make hold-cells-port-case`` shows the two walks on a small netlist with a hold cell behind an input buffer.
