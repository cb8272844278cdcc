Runs
====

One row per run that decided something. Timing is at SS (setup) and FF (hold)
with 5% OCV and 30/10 ps uncertainty, from the flow's own reports; sign-off
figures are marked as such. Every figure rests on the abstract fakeram SRAM
views (typical-only Liberty, derated 10%), so all of them are estimates.

=================== ======================= ========= ========= ================ ========= ========= ================= ===============================
level               stage                   WNS (ps)  TNS (ps)  hold WNS (ps)    overflow  DRC       area (um2)        record
=================== ======================= ========= ========= ================ ========= ========= ================= ===============================
rbb_slice           synthesis, ROB 32       --        --        --               --        --        2,483 cells       First synthesis
rbb_slice           synthesis, ROB 48       --        --        --               --        --        2,846 cells       First synthesis
rbb_slice           placement, ROB 48       0 (+82)   0         -20.7 (no tree)  --        --        3,123 cells       Slice placement
rbb_top             synthesis, VOQ 8        --        --        --               --        --        52,844 cells      Queueing model runs
=================== ======================= ========= ========= ================ ========= ========= ================= ===============================

Runs of the models and the bench:

========================= ===================================================== ===============================
run                       result                                                record
========================= ===================================================== ===============================
queueing model            overflow bits needed; PQ 16, VOQ 8 then 6, INS 4       Queueing model runs
bench on RTL              all runs pass; workload 18,873 cycles, 7.24 q/cycle;    ``signoff run`` of the commit
                          low-hit 6.38 q/cycle
mutants, top              28 of 30, control 19 of 20                            ``signoff run`` of the commit
mutants, slice            25 of 30 (26 needed), control 15 of 20                ``signoff run`` of the commit
========================= ===================================================== ===============================
