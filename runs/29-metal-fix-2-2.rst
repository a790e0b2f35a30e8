Run 29: release 2.2, the EPOCH_LENGTH clamp in metal and vias
==============================================================

Source: the layout inputs of ``b7ab1a8`` (level ``hre_metal``), built with
``make metal-all`` on the routed 2.1 database (DEF sha256 ``ffa21401``).
Layout DEF sha256 ``6473beb2``. Command: ``signoff run
signoff/hre_metal.toml -j 4 --record``, 31 minutes::

    PASS  rebuilt      7 of 7 items passed, 5 s
    PASS  frozen       10 of 10 items passed, 140 s
    PASS  lvs          7 of 7 items passed, 211 s
    PASS  equiv        6 of 6 items passed, 373 s
    PASS  slack        36 of 36 items passed, 571 s
    PASS  rtl          7 of 7 items passed, 625 s
    PASS  routing      6 of 6 items passed, 733 s
    PASS  bench        17 of 17 items passed, 746 s
    PASS  ir           2 of 2 items passed, 1042 s
    PASS  gatesim      24 of 24 items passed, 1436 s
    PASS  drc          3 of 3 items passed, 1578 s
    PASS  mutants      2 of 2 items passed, 1844 s
    PASS  goals        14 of 14 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hre_metal: 30 passed; not applicable: antenna, levels, faults, record

The goals: ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0, ``nets_rerouted`` 64 (at most 64). ``frozen`` against
the 2.1 DEF: base layers, clock tree, ports, pins, pin order, outline and
layers V7, M8, V8 and M9 with 0 changes. The bench passed with the clamp's
runs (``test=axi,then=epoch_clamp`` and ``test=sketch,then=short_epoch``)
on the clamped RTL, and the gate simulation ran every bench run on the
synthesis and final netlists. Coverage 97.46% / 97.42%, mutants 26/30 and
18/20 (no mutant of the draw fell into the clamp).

The edit
--------

``metal/edit.tcl`` on the routed 2.1 database (log, ``make metal-edit``)::

    fix: 33 spares, 12 register pins
    released cell spare_config_83_nor_1
    ...                                   (33 cells in all)
    released net spare_config_83_low
    ...                                   (10 tie nets in all)
    fix: _030372_ keeps its wiring        (bits 19 to 12 and _021111_)
    fix: 64 nets changed, 22 lost their wiring, 9 keep it
    fix: 1320 spare cells still dont_touch

The final database, read from the spliced DEF (``metal/final_db.tcl``)::

    fix: flags taken over: 5059 locked cells, 1374 dont_touch cells, 166 dont_touch nets
    fix: 33 used spares free, 1320 other spare gates and ties dont_touch

Spares used, by island and kind (``metal/used_spares.txt``):

=============== ==== ===== === === ==== ==== ===== ====
Island          NOR2 NAND2 OR2 INV AND2 AO22 AOI22 Used
=============== ==== ===== === === ==== ==== ===== ====
spare_config_83 2    1     1   1   2    2    0     9
spare_config_82 2    1     1   0   2    2    1     9
spare_config_81 2    2     1   0   2    1    1     9
spare_config_48 2    1     0   0   0    0    0     3
spare_swap_49   2    1     0   0   0    0    0     3
=============== ==== ===== === === ==== ==== ===== ====

Attempts that decided the flow
------------------------------

* Routing layers (first route, every changed net unwired). With M2 alone
  the global router has no vertical layer. With M2 and M3 the changed nets
  routed clean in 391.3 um, and with M4 or M5 as the top layer in 385.7 and
  381.5 um, so M3 was kept as the top layer of new wire.
* Clock spacing. In the first route the held clock nets had lost their
  non-default spacing, and changed wires ran at single spacing beside
  ``clk_free_remap``, ``clknet_0_clk_free_remap`` and ``_010648_`` in 32
  places, while the router's final check counted none. Obstructions of the
  rule's spacing over the clock metal near the changed nets, removed after
  the route, and the project's own spacing check (seen to find those 32) cured
  it.
* Masks. In that first route the edit took the wiring off every changed
  net, and the inverted write enable (``_021111_``), which had an M4
  segment with two vias in 2.1, came back on M2 and M3, so V3 and M4 would
  have changed too. Nets that only gain pins now keep their wiring, and the
  session reaches up to M4 while every changed net is asked to keep new
  wire on M2 and M3. The M4 segment stayed, and the masks fell from six to
  four.
* Equivalence. Against the clamped RTL synthesized anew with the grade's
  settings (50,841 cells), sign-off's ``equiv`` left 16 registers of
  ``u_lists.u_cold.insert_count_column`` undecided, also with ``patience =
  4``, since the two syntheses differ in structure there. The equivalence
  checker proved both that synthesis and the edited layout netlist equal to
  the clamped RTL. ``files.synth`` is now the grade's synthesis netlist with
  the clamp added in the cells of the used spares
  (``metal/synth_netlist.py``), which the checker also proves equal to the
  clamped RTL and against which ``equiv`` passes.

Routing and masks
-----------------

The changed nets took 394.0 um of wire: 144.1 um on M2 and 248.5 um on M3,
and the 1.4 um M4 segment that the inverted write enable kept. The router's
final check and the project's own found no violation, open or spacing fault.
The project's wiring comparison of the 2.1 and 2.2 DEFs (``make metal-fix-checks``)::

    64 nets differ, 0 of them not allowed; 0 allowed nets unchanged

and the project's mask comparison of the two GDS files (``doc/metal_masks.rst``):

===== ====== ======== =================================
Layer Shapes Area um2 Bounding box (um)
===== ====== ======== =================================
V1    189    0.0612   (65.520 151.038) (73.098 165.474)
M2    269    2.4918   (65.515 150.966) (73.103 165.474)
V2    410    0.1328   (65.772 150.966) (72.954 165.474)
M3    202    4.5372   (65.772 150.961) (72.954 165.479)
===== ====== ======== =================================

Every differing shape lies within the wiring of the 64 changed nets. M1,
V3 to V6, M4 to M7 and V7 to M9 are unchanged, so the fix takes four masks.
Both comparisons fail on their self-tests (a held net shifted; the first
changed net left out of the allowed list).

Timing
------

Into ``u_config.epoch_length_q`` (``make fix-paths``, the project's timing session,
mode func), against the same session on 2.1:

======================= ======== ======== ========
Figure (ps)             SS       TT       FF
======================= ======== ======== ========
worst setup, 2.1        +979.5   +1198.1  +1316.0
worst setup, 2.2        +531.5   +902.1   +1105.4
worst hold, 2.1         +95.5    +60.8    +38.5
worst hold, 2.2         +135.2   +87.0    +57.5
======================= ======== ======== ========

The worst setup path at SS runs from ``u_config.u_axi.address_held_q``
through the write decode and ``_062121_`` into the clamp, eight spare gates
deep, to D of bit 10: 1,355.5 ps of arrival against 1,887.0 ps required.
Hold grew on every bit, since the fix only adds delay.

Worst slack by path class at SS (``make class-report``) is within 0.3 ps of
2.1 in every class (ownership stage +76.6 against +76.4 ps, config +170.0
against +169.7 ps). Sign-off against run 26:

=================================== ============== ==============
Figure                              2.1 (run 26)   2.2 (run 29)
=================================== ============== ==============
setup slack, worst                  +10.3 ps (SS)  +10.5 ps (SS)
hold slack, worst                   +8.9 ps (FF)   +8.9 ps (FF)
power                               76.66 mW       76.66 mW
IR drop VDD / VSS                   1.88% / 2.22%  1.88% / 2.22%
wire on M2 / M3 / M4                65,932 /       66,036 /
                                    126,462 /      126,699 /
                                    94,019 um      94,019 um
clock insertion, SS (trunk table)   326.6 ps       326.9 ps
skew clk_core, SS                   41.7 ps        41.9 ps
clock-path slew, worst, SS          50.2 ps        50.2 ps
clk_cfg window, late / early        9 / 35 ps      9.3 / 35.0 ps
=================================== ============== ==============

No clock wire changed (the wiring comparison), yet the new wires add
coupling capacitance of up to 0.4 fF to about 600 nets within a few microns
of the fix, clock leaves among them, which moves the remap branch's
insertion by 0.3 ps. The worst setup slack of sign-off rose by 0.2 ps; which
path moved, and why, was not traced. The project's own checks
pass on the layout (``make metal-checks``): SLVT 5.09%, gated flops 98.92%,
idle power 3.77%, clock-path slew at SS, TT and FF in both modes, IR feed
points, timing models within 0.16 and 6.54 ps, and the spare check with the
used-spare file. The readiness check on the spares that are left finds the
gate-enable term and the sticky status bit each still fitting within 20 um.

Mutants of the clamp
--------------------

No mutant of sign-off's draw fell into the clamp, so 24 were planted one at
a time in a scratch copy of ``hre_config.sv`` and run through the config
unit bench (seed 1) and the runs epoch_clamp and short_epoch of the patched
testbench.

Caught by the unit bench and epoch_clamp (19): the bound 2,048 as 2,047,
2,050, 3,072, 4,096, 1,024 or 0; the test of zero dropped or made a test
of one; ``&&`` as ``||``; the condition stuck at 1 or at 0; only the low
16 bits tested; 0x7FF, 0x801, 0x000 or 0x1000 stored in place of 0x800;
the clamp on the write data before the merge; the clamp on full strobes
only; the clamp on HOT_THRESHOLD. short_epoch also catches those that
change what a write of 100 stores.

Not caught (5), none of which can be seen from reset: a bound of 2,049 or
``<= 2048`` (2,048 stores 0x00800 either way), and the write qualifier
dropped in three ways (in other registers' write cycles, on any write, in
every cycle), since no write leaves 1 to 2,047 in the register. The last
three differ from the RTL only from a state that reset cannot reach.

Two questions left by 2.1
-------------------------

Read from the sign-off reports of runs 23 (2.0) and 26 (2.1) and the view
check of 2.1; no layout was run for them.

Why the VDD drop fell from 2.56% to 1.88%. The feed points and layer
values of both runs are the same. The worst instance is the same in both,
``clk_u_remap_u_way1_u_mem_buffer`` at (46.008, 182.790) um: 0.6821 V in
2.0 and 0.6869 V in 2.1. It sits at the end of a 10.4 um piece of M1/M2
rail that stops at the halo of ``u_remap.u_way1.u_mem`` and is fed from one
via stack at x = 36.18 um. In 2.0 that piece also carried a clock leaf
buffer (``clkbuf_leaf_5__010648_``, 11.8 uW) and the way0 macro's clock
buffer (19.0 uW) beyond the via stack, 73.6 uA in all; the rebuilt tree of
2.1 placed its leaf buffers and the way0 buffer on the feed's side or on
the next rail, leaving 28.3 uA. The drop along the piece fell from 11.0 to
6.6 mV, which is the whole change; the average drop stayed at 3.2 mV and
VSS at 2.22%. Why the tree builder placed those buffers differently is not
explained. A leaf buffer landing on that piece again would take VDD back to
about 2.5%. Release 2.2 has the same worst instance and 1.88%.

Which arc sets the pessimistic side of the view check at 6.54 ps. It is
the setup of ``axil_arvalid`` (falling) against clk_cfg in the func model at
SS: the model gives 52.13 ps, and flat timing of the path into
``u_config.u_axi.read_address_q[6]`` (through an AO32 and three hold
buffers) gives 45.58 ps. The same arc is 5.88 ps pessimistic in shift at
SS, and TT and FF agree within 0.2 ps. Most ``axil_`` inputs agree within
0.15 ps; the exceptions are the valid and ready inputs into the enable side
of the AXI4-Lite registers (``arvalid`` +7.5 / +6.6 ps, ``awvalid`` +6.0 ps,
``rready`` and ``bready`` +3.4 to +4.1 ps). In 2.1 ``read_address_q[6]``
gained two more hold buffers from the repair of the driverless shift mode,
which made this arc the worst of its group; in 2.0 the group was set by
``awvalid`` into ``u_trunk.en_config_q``, where the model is exact (0.78
ps). A retiming of the 2.0 DEF with sign-off's parasitics puts the same
excess of about 6 to 7 ps on ``arvalid`` there, so the excess is old and
only now the largest. Why the model writer overstates these enable-side
arcs while it gets other inputs into the same cells right is not
explained. The figure is within the 8.33 ps limit.
