Run 03: first whole sign-off
============================

Source: the layout of run 02, ``signoff run signoff/hre.toml -j 4``, 22
minutes. Verdict SIGNOFF FAIL. Lock, placement, size, grid, design, macros,
electrical, corners, routing, exceptions, clocks, constrained, sdc and drc
passed.

Two faults were the layout's::

    ERROR rtl  ... final.v:265488: ERROR: Cannot add cell `\clk_cfg_trunk'
      because a signal with the same name was already created
    FAIL  parasitics  17 of 61785 loaded nets have no or partial parasitics
      (unrouted or open?): clk_cfg_trunk, clk_core_spine, clk_core_trunk, ...
    FAIL  lvs  wells: 276 n-wells reach no tap (fill every row)

The trunk script named each buffer and its output net alike, and so did
the SRAM clock buffers and the pads: 17 names. Yosys refused the netlist,
which stopped rtl, structure, crossings, equiv, power, ir and the netlist
simulation, and the extraction lost those nets. Without them the trunk
looked up to 50 ps faster, which undid the balance at sign-off (at FF the
lists leaves arrived at 122 ps and the config leaves at 173 ps) and gave
these hold misses::

    hold/func/FF   -9.2 ps  u_swap.u_port.second_held[8] -> u_remap.smp_stripe_q[1]/SI
    hold/func/TT   -4.5 ps  req_data[16] -> u_remap.req_data_q[16]/D
    hold/shift/TT -16.0 ps  axil_araddr[4] -> u_config.u_axi.read_address_q[4]/D

The wells fault came from fill: the placement keep-outs at the macro pin
edges stayed in the database, fill left them empty, and the n-wells between
them and the row ends reached no tap.

Fixes: buffers are now NAME_buffer on net NAME, and the final stage stops
on any cell that shares a net's name; the keep-outs are removed before
fill; every corner that sign-off reads (SS, TT, FF) is a repair scene; the
gated groups are padded too.

The bench, coverage, mutants and gatesim items failed because the testbench
did not build (``Import package not found: 'hre_model_pkg'``), goals because
the workload figures need that bench, and record because runs/signoff.csv
has no row yet.
