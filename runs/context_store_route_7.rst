context_store routing trial 7
=============================

Placement 7 (routing trial 6 with the setup repair at resize), with the HB delay cells free for
hold repair from the clock tree on (``FLOW_DONT_USE_LATE`` in ``flow/flow.mk``); synthesis and
placement keep the old list. The question was whether hold buffers still fill the processor-pin
band along the south edge, one of the two places where trial 6's detailed routing did not
converge (the larger one, at the top of the SRAM stacks, is not addressed here). Figures are at
SS with typical-only SRAM views, so they are estimates. Four threads.

After the tree (the tree and repair took 9 minutes)::

    Clock tree: ... (median register 411.0 ps)
    [INFO RSZ-0046] Found 5052 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4101 hold buffers.
    worst slack max -10.2
    worst slack min 14.9
    cell_shares: 40194 cells, 3883 SLVT (9.7%, limit 35.0%)
    cell_shares: 4101 hold buffers, 418.5 of 6453.9 um2 (6.5%, limit 10.0%)

Trial 6 had inserted 7,264 BUFx2 hold buffers at this point (8.1% of cell area). In the 10 um band
along the south edge there are now 1,426 delay cells (HB4xp67) where trial 6 had 3,501 buffers,
and no bin of that band is among the densest by pin count any more.

Global route, without overflow, and the repair that follows, in 61 minutes in all::

    M2              708145        359468           50.76%             0 /  0 /  0
    M3              951444        501290           52.69%             0 /  0 /  0
    M4              707565        380374           53.76%             0 /  0 /  0
    M5              840792        356918           42.45%             0 /  0 /  0
    M6              755474        305232           40.40%             0 /  0 /  0
    [INFO RSZ-0094] Found 902 endpoints with setup violations.
        final |      21 |     628 |       26 |     12 |    22 |    +0.0% |  -74.087 |     -608.0 |    -7245.9 |    406 | u_return.ret_out_data\[217\]$_DFF_P_/D
    [INFO RSZ-0046] Found 1018 endpoints with hold violations.
        final |      41 |       3 |            0 |    +0.4% | -16.055 | -54.343 | g_proc[3].u_requests.done_ready_q$_SDFF_PN0_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    cell_shares: 41375 cells, 4307 SLVT (10.4%, limit 35.0%)
    cell_shares: 4897 hold buffers, 498.7 of 6587.6 um2 (7.6%, limit 10.0%)
    cell_shares: PASS

Against trial 6 at the same stage: setup -74.1 ps on 406 endpoints instead of -112.1 ps on 722,
hold repair inserting 3 buffers instead of 365 (RSZ-0032), and the hold-buffer share 7.6% instead
of 11.9%.
The worst setup paths are again the return register beside the east edge (``ret_out_data``). The
hold figure is against the flow's margin of 15 ps.

Not run on this trial: detailed routing and every later stage.
