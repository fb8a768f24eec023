Runs
====

Placed timing is at ss_100C_1v60 with ideal clocks, 5% derates and 3% setup uncertainty. Hold,
DRC and routing figures come later in the flow. The SRAM delays rest on their typical-only views
with 10% derate, so every slack here is an estimate. Each run has a record of the same name in
this folder. The table is ``runs.csv``, which the sign-off record also reads.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
