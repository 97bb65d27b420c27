The bank key ECO
================

The key change (Interface, section Key with a pressure threshold) was made as a patch on a copy of the frozen RTL and carried into the signed-off routed bank by scripted stages: synthesis of the changed RTL, the changed cones brought into the database with the registers' names kept, placement of the new cells in the key builder's region (8.72, 61.16 to 48.05, 84.11 um), scan stitching into the nearest chain, incremental routing and fill. ``make`` builds it into ``build/wgs_bank_eco`` and merges it into the top's unchanged layout in ``build/wgs_top_eco``. The runs below are on the layouts that ``make`` built at commit 06b4a78, each a whole sign-off run with ``--record``.

What changed
------------

The ECO stage's own report::

    567 cells added, 102 removed, 0 moved or resized, 878 nets rerouted

Sign-off's frozen check counts 567 added, 102 removed, none moved and 1,014 nets rerouted (its count takes in the nets whose pins changed as well as those whose wires were rebuilt). The 17 added registers (the 16-bit threshold and the regime flag) are scan flops on chain 3, which grew from 1,209 to 1,226. The removed gates are those of the old key and refresh cones that nothing reads any more. Both are listed by name as the frozen check's exceptions, written by the ECO stage.

Sign-off
--------

::

    SIGNOFF PASS wgs_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL wgs_top_eco (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record

=============================== ================= =================
figure                          wgs_bank_eco      wgs_top_eco
=============================== ================= =================
setup slack, SS                 +21.3 ps          +46.9 ps
hold slack, FF                  +8.4 ps           +5.6 ps
utilization                     59.8%             n/a
power (SRAM estimates incl.)    38.9 mW           179.8 mW
static IR drop                  0.45%             1.14% VDD, 1.10% VSS
frozen: ports, pins, outline,   kept              not judged
placement, clock tree
mutants caught, all/control     27/30, 16/20      (top's own run)
=============================== ================= =================

The bank's worst setup path now runs from the fill cap register into the key (``u_bank_registers.fill_cap[0]`` to ``u_key_builder.key[9]``), 20 ps less than the released bank's.

The ECO top's frozen check stopped without a verdict::

    frozen     error run: frozen.start is the final layout itself

The ECO leaves the top's own layout as signed off, so the ECO top's configuration points at the signed-off DEF, which the check refuses as a start equal to the final layout. A copy of the DEF gave the same error, so the check compares content. The item stands in the pending list as a ``tool:`` row. In its place, ``make eco-top-frozen`` compares the ECO bank's abstract with the released bank's (outline, 243 pins, 546 pin shapes, their layers and directions) and found no difference, and it was seen to fail on dispatch's abstract. The ECO bank's own frozen check holds its pins, outline, placement and clock tree against the signed-off bank. With that row the ECO top is open, not signed off.

*Note added later:* calling this a fault of the sign-off command was wrong. The frozen check compares a changed layout with the one it started from, and the ECO top's own layout does not change, so the check had nothing to judge and the command refused the start on purpose. The ECO top's configuration no longer has a frozen section, the ``tool:`` row is removed, and the ECO top's whole sign-off run passes (run ``release-1.1``). The bank's pins, outline, placement and clock tree stay held by the ECO bank's own frozen check, and its abstract by ``make eco-top-frozen``.

Flat timing and the other checks
--------------------------------

``make flat-timing-eco`` times the top flat with the ECO bank's netlist and parasitics on all four copies. All five sessions pass: setup +6.4 ps at SS in ``func``, hold +25.3 ps at SS and +7.7 ps at FF, port registers within 16.0 ps at SS. No fix at the top was needed, so the top has no ECO stage of its own.

=========================================== ===========================================================
check                                       result
=========================================== ===========================================================
equivalence, ECO netlist to changed RTL     EQUIVALENT (``make equivalence-wgs_bank_eco``)
scan shift on the ECO netlist               4 chains, 1,210, 1,210, 1,210 and 1,226 flops, 0 wrong bits
ECO chains check                            17 added registers on the chains; fails on the released chains
threshold test, broken copies               every broken copy fails with its named error
mutants on the changed modules alone        30 of 30, and 20 of 20 in control logic
=========================================== ===========================================================

The first restricted mutant run left four survivors: bit 11 of the counted fill lost in the fill-first key, the key's constant 1 inverted (which moves the saturation point), and the address decode of the key registers at both ends. The threshold test now probes a fill and fill cap with bit 11 set, two sums of exactly 65,535 and 65,536 that must tie, and where the next sweep starts after a threshold write that keeps the regime and after a write to an unused address. Each of the four is also a broken copy that ``tb/threshold_fails.sh`` must see fail. The same review found that the crossing check had passed a copy whose crossing raised no request, because a sweep left running by the previous change reached the pairs anyway, and that the pairs of the second idle bank counted as settled before their command words were taken, so their keys were first built after the crossing. Each change now waits until every earlier sweep must be over, and the pairs' words are taken first. The release run (commit 0ec0cea) has the first of these fixes, not the second, which came after it.

The whole sign-off runs above started before these checks were added to the bench. The release run has them.
