context_store placement 7
=========================

The partition of routing trial 6 taken again through resize, with setup repaired at the end of
the resize stage (``flow/scripts/resize_repair.tcl``). At resize, routing trial 6 missed the placed
timing goal on three completion-lane outputs::

    read_hold[0] (output)                 298.0  370.7  -72.7 (VIOLATED)
    read_hold[3] (output)                 298.0  363.2  -65.2 (VIOLATED)
    dsp_credit (output)                   298.0  351.2  -53.2 (VIOLATED)

Each left the write buffer through an x1 inverter at 199 ps of slew, which the resize stage, sizing
for slew and load only, leaves as it is; the flow repaired timing only after the tree. With the
repair at resize, on the same synthesis, floorplan and placement settings (four threads)::

    [INFO RSZ-0040] Inserted 4 buffers.
    [INFO RSZ-0051] Resized 24 instances: 22 up, 0 up match, 0 down, 2 VT
    worst slack max 0.5
    Scan stitch: 16 chains of 526 to 527 flops (spread 0.19%), 16 lockup latches
    check_floorplan: context_store passes

In ``func`` (``scan_en`` held at 0) the worst slack at resize is +0.5 ps and TNS 0, against the
goal of -56 ps. Figures are at SS with ideal clocks and typical-only SRAM views, so they are
estimates. Not checked: the stages after resize on this database; the routed trial 6 was built
without this repair.
