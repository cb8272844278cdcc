Runs
====

One row per run that decided something. Timing is at SS (setup) and FF (hold)
with 5% OCV and 30/10 ps uncertainty, from the flow's own reports; sign-off
figures are marked as such. Every figure rests on the abstract fakeram SRAM
views (typical-only Liberty, derated 10%), so all of them are estimates.

=================== ======================= ========= ========= ================ ========= ========= ================= ===============================
level               stage                   WNS (ps)  TNS (ps)  hold WNS (ps)    overflow  DRC       cells / um2       record
=================== ======================= ========= ========= ================ ========= ========= ================= ===============================
rbb_slice           synthesis, ROB 32       --        --        --               --        --        19,164 / 2,483    First synthesis
rbb_slice           synthesis, ROB 48       --        --        --               --        --        22,046 / 2,846    First synthesis
rbb_slice           placement, ROB 48       0 (+82)   0         -20.7 (no tree)  --        --        21,547 / 3,123    Slice placement
rbb_top             synthesis, VOQ 8        --        --        --               --        --        52,844 / --       Queueing model runs
rbb_top             placement, 30 um spine  -64.6     -224      --               --        --        -- / 11,731       Top placement
rbb_top             synthesis, VOQ 6        --        --        --               --        --        43,441 / --       Top placement
rbb_top             placement, 48 um spine  0 (+37.6) 0         +9.1 (no tree)   --        --        56,421 / 9,482    Top placement
rbb_top             trial global route      0 (+24.1) 0         --               0         --        56,421 / 9,482    Top placement
rbb_top             tree, final views       0 (+3.9)  0         -48.5 (SI)       --        --        --                Top scan, clock tree and routing
rbb_top             global route            0 (+11.5) 0         +8.0             0         --        --                Top scan, clock tree and routing
rbb_top             detailed route, final   0 (+4.7)  0         -23.8            0         0         --                Top scan, clock tree and routing
rbb_slice           make signoff, routed    -24.7     -260      -0.9             11        4         24,680 / 3,400    make signoff
rbb_slice           routed ECO, sign-off    -24.2     -252      -0.8             --        0         24,680 / 3,400    Slice clock tree and routing
rbb_top             make signoff, sign-off  -12.2     -20.8     -9.3 (SS)        0         0         63,301 / 11,013   make signoff
rbb_slice           drain select, tree      0 (+19.4) 0         -5.3             --        --        --                Slice clock tree and routing
rbb_slice           drain select, ECO x2    --        --        --               --        0         26,890 / 3,584    Slice clock tree and routing
rbb_slice           drain select, sign-off  +19.0     0         +4.5             --        0         26,890 / 3,584    Slice clock tree and routing
rbb_top             spine taps, tree (old)  0 (+15.8) 0         +1.7             --        --        --                Top scan, clock tree and routing
rbb_top             spine taps, tree        0 (+14.1) 0         +1.5             --        --        --                Top scan, clock tree and routing
rbb_top             spine taps, glob. route --        --        7,174 under 8 ps 0         --        --                Top scan, clock tree and routing
rbb_top             glob. route by class    0 (+16.3) 0         +2.0 (562 bufs)  0         --        --                Hold by path class at global route
rbb_top             routed ECO trials (old) -12.2     -20.8     -37.7 (before)   --        stopped   +543 cells        Routed ECO stage, trials
rbb_slice           fanout 32, sign-off     +48.9     0         +3.6             --        0         27,069 / 3,583    Slice clock tree and routing
rbb_top             tree, make signoff      0 (+20.2) 0         +0.4             --        --        --                make signoff
rbb_top             routed, make signoff    -13.3     -26.8     -7.9             0         0         57,633 / 10,427   make signoff
rbb_top             routed ECO, trial 5     +27.7     0         +2.0 (SI)        0         0 router  +1,069 cells      Routed ECO stage, trial 5
rbb_top             trial 5, sign-off       -227.8    --        -32.2 (shift SS) --        --        --                Static IR drop of the top
rbb_top             tree, 8affc09           0 (+28.2) 0         +1.5             --        --        --                Run at 8affc09
rbb_top             routed, 8affc09         +22.3     0         -3.1 (SI)        0         0         --                Run at 8affc09
rbb_top             routed ECO, 736c424     +22.3     0         +4.0             0         0 router  +2,597 cells      Run at 8affc09
rbb_top             finish, 736c424         -73.1     -557.2    -23.7 (shift SS) --        --        --                Run at 8affc09
rbb_top             sign-off, 736c424       -73.1     --        -29.8 (shift SS) --        not run   --                Run at 8affc09
rbb_top             ECO again, 5a7eaae      +13.4     0         +4.0             --        --        +582 cells        Run at 8affc09
rbb_top             sign-off ir, new bumps  --        --        --               --        --        IR 1.24% / 1.33%  The bump plan at sign-off
rbb_top             tree, d427e48           0 (+28.2) 0         +1.5             --        --        --                Top run started at d427e48
rbb_top             routed, d427e48         0 (+24.9) 0         -2.9             0         0 router  --                Top run started at d427e48
rbb_top             routed ECO, d427e48     0 (+24.9) 0         +4.0             0         0 router  +2,514 cells      Top run started at d427e48
rbb_top             sign-off, d427e48       +13.0     0         -0.26 (SI)       --        0         60,637 / 10,736   Top run started at d427e48
rbb_top             ECO round 2, 8ca3c42    +13.0     0         +4.0             --        0 router  +499 cells        Second routed ECO, signed off
rbb_top             sign-off, 8ca3c42       +15.5     0         +1.8             --        0         61,132 / 10,788   Second routed ECO, signed off
rbb_top             tree, C9 figures        0 (+32.3) 0         +1.8             --        --        17 delay cells    Tree trial and top run 5
rbb_top             routed ECO, ee74abc     +10.8     0         +4.0             --        0 router  +2,689 cells      Tree trial and top run 5
rbb_top             sign-off, ee74abc       +20.6     0         +1.1             --        0         59,517 / 10,617   Tree trial and top run 5
both                make signoff 51fcd3d    --        --        --               --        --        slice PASS        make signoff, first half of the new schedule
rbb_slice           sign-off, a1d2db9       +48.9     0         +3.6             --        0         27,069 / 3,583    Closure run, commit a1d2db9
rbb_top             routed ECO, a1d2db9     +11.3     0         +4.0             --        0 router  +2,717 cells      Closure run, commit a1d2db9
rbb_top             sign-off, a1d2db9       +5.9      0         +1.0             --        0         59,722 / 10,643   Closure run, commit a1d2db9
rbb_top             port-clock ECO, fc0410b +3.9      0         +1.2             --        0 router  clock slew 89.6   Port registers' clock
rbb_slice           sign-off, 7341471       +48.9     0         +3.6             --        0         27,069 / 3,583    Release attempt, commit 7341471
rbb_top             tree, 7341471           --        --        --               --        --        1 pin 128 um out  Release attempt, commit 7341471
rbb_top             routed ECO, bfbbd56     +16.8     0         +4.0             --        0 router  +2,771 cells      Release attempt, commit 7341471
rbb_top             sign-off, bfbbd56       -2.4      -2.9      +1.2             --        0         59,678 / 10,641   Release attempt, commit 7341471
rbb_top             setup touch-up, 04c61dc +3.2      0         +1.2             --        --        4 cells faster    Setup touch-up
rbb_slice           sign-off, 64ed41d       +48.9     0         +3.6             --        0         27,069 / 3,583    Release 1.0, commit 64ed41d
rbb_top             routed ECO, 64ed41d     +16.8     0         +4.0             --        0 router  +2,771 cells      Release 1.0, commit 64ed41d
rbb_top             touch-up, 64ed41d       +3.2      0         +1.2             --        --        4 cells faster    Release 1.0, commit 64ed41d
rbb_top             sign-off, 64ed41d       +3.1      0         +1.2             --        0         59,678 / 10,641   Release 1.0, commit 64ed41d
both                make signoff 64ed41d    --        --        --               --        --        both PASS         Release 1.0, commit 64ed41d
rbb_top             DRC draw, seed 2        --        --        --               --        0         312 windows       Release 1.0, commit 64ed41d
rbb_top_irq         ECO, plain route        +2.98     0         +1.2             --        8 (M6)    +190 cells        Release 1.1: interrupt ECO
rbb_top_irq         ECO, held wires         +2.8      0         +0.5             --        91 rules  +204 cells        Release 1.1: interrupt ECO
rbb_top_irq         ECO, trunk held         +2.96     0         +1.17            --        0         +204 cells        Release 1.1: interrupt ECO
both                make signoff 2cef87b    +3.06     0         +1.23            --        0         both PASS         Release 1.1: interrupt ECO, seventh to ninth runs
rbb_top_irq         ECO 7, 7afcceb          +2.8      0         +1.2             --        0 router  names clash       Release 1.1: interrupt ECO, seventh to ninth runs
rbb_top_irq         ECO 8, 835432b          -52.0     -52.0     +1.2             --        0 router  +210 cells        Release 1.1: interrupt ECO, seventh to ninth runs
rbb_top_irq         sign-off, ECO 9         +3.3      0         +1.2             --        0         +210 cells        Sign-off of the ninth run (clocks 50.9 ps)
rbb_top_irq         sign-off, ECO 10        +2.6      0         +1.2             --        0         +210 cells        Sign-off of the tenth run (clocks 50.7 ps)
rbb_top_irq         sign-off, ECO 11        +3.0      0         +1.2             --        1 short   +210 cells        Eleventh run: the clock trunk kept clear (clocks 48.8 ps)
rbb_top_irq         sign-off, ECO 12        +2.7      0         +1.2             --        0         +210 cells        Twelfth run (clocks 48.6 ps; no drc)
all three           make signoff dcf600c    +2.7      0         +1.2             --        0         three PASS        make signoff of dcf600c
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
mutants, slice, with its  30 of 30, control 17 of 20                            ``signoff run`` of commit
own testbench                                                                   ``357e587``
mutants, release 1.0      top 29 of 30, control 19 of 20; slice 28 of 30,       Release 1.0, commit 64ed41d
                          control 16 of 20 (survivors listed in the README)
mutants, release 1.0 with top 30 of 30, control 19 of 20; slice 30 of 30,       make signoff run record,
the new tests             control 19 of 20                                      Mutants of release 1.0
mutants, release 1.1      30 of 30, control 19 of 20 (one of them hung; 103     Release 1.1: interrupt ECO
                          survives, argued equivalent)
========================= ===================================================== ===============================
