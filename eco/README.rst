Bank key change
===============

The pressure-threshold key of the interface (section Key with a pressure threshold) is made as a change to the signed-off bank. The released RTL in ``rtl/`` stays frozen, and the change is kept as ``wgs_bank_key.patch``, which ``make eco-rtl`` applies to a copy in ``build/eco/rtl/``. The copy holds its own file lists (``bank``, ``dispatch`` and ``top``), whose lines name the copy, so that a testbench or a synthesis run reads one tree. Only bank files change.

Design
------

The threshold register and the compare against it sit in the key builder, next to the pressure level, and both compares take the same registered pressure sample. The registered result selects which term is shifted. The key register is rebuilt as before, so the update loop keeps its 12 cycles. The bank registers decode address 7 into a write strobe for the key builder, and a write to address 7 joins the writes that raise ``refresh_request``. A change of the registered compare raises it as a level change does.

The threshold is held in the key builder rather than with the other bank registers because synthesis maps the synchronous resets of the bank registers and the event block in another form once 16 more reset registers join them there. That form renames all 103 of their registers in the netlist, so the routed database would no longer pair with it by name.

==================================== ===== ============================================
register                             bits  function
==================================== ===== ============================================
``u_key_builder.pressure_threshold`` 16    bank register 7, reset 0
``u_key_builder.depth_dominant``     1     pressure at or above the threshold, registered
==================================== ===== ============================================

No register is removed or renamed. Logic changes in the cones of ``u_key_builder.key`` and ``u_bank_registers.refresh_request``, and the new registers have their own cones.

Building
--------

``make eco-rtl`` copies ``rtl/`` and applies the patch with no fuzz and no offset allowed. It runs again whenever a file under ``rtl/``, the patch or ``apply.sh`` differs from the last run, and a failed run removes the copy. ``ECO_PATCH`` and ``ECO_DIR`` select another patch and folder. ``make eco-rtl-fails`` changes one context line of the patch and expects the target to fail.

The bank is synthesized from the copy with::

    make eco-rtl
    make synth-wgs_bank THREADS=1 wgs_bank_FILES=build/eco/rtl/bank/files.f
    make eco-key-timing

``eco-key-timing`` times the key builder's paths in ``build/wgs_bank/synth.v`` at the slow corner with the bank's constraints, by ideal clocks and without wires.

Synthesis results
-----------------

Both runs are ``make synth-wgs_bank THREADS=1``, one from ``rtl/bank/files.f`` and one from the patched copy, followed by ``make eco-key-timing`` on each netlist. The worst slack is the synthesis figure by ideal clocks before any repair, and the estimate is the synthesis estimate of the laid-out bank.

==================================== ============ ============
figure                               released     changed
==================================== ============ ============
cells                                21,026       21,240
registers                            4,839        4,856
area (um2)                           15,066.1     15,099.1
worst slack (ps)                     -1,824.1     -1,749.7
estimated slack after layout (ps)    +3           +27
key builder cells                    360          457
key register arrival (ps)            755.9        756.0
key register slack (ps)              +155.4       +137.8
refresh request slack (ps)           +140.8       +147.8
==================================== ============ ============

Cells outside the key builder also move by up to about 100 in a kept module that the change does not reach (the winner tree), because the whole bank is synthesized again. A change on the routed database touches only the key builder's cells and the few gates of the bank registers named above.

Producer-limit change
---------------------

A second change makes a producer limit of 0 act as 255 (Interface, section Producer limit of 0). It is kept as ``wgs_bank_limit.patch``, which applies on top of the key change: ``make eco-limit-rtl`` copies ``rtl/``, applies both patches in order and writes the tree to ``build/eco_limit/rtl``. Only the write of bank register 3 changes, in ``wgs_bank_registers.v``: the stored value is 255 where the written byte is 0. No register is added, removed or renamed, and the write still raises ``refresh_request``.

The change is made as a metal-only ECO on the spare cells of the 1.15 GHz bank (``make meco``; Plan, section Metal-only ECO on the spares). Its cones change the D inputs of the eight ``u_bank_registers.producer_limit`` registers.

Open points
-----------

The existing testbench treats address 7 as unused and writes it with random data among its ignored commands, so on the changed RTL some runs move the threshold away from 0. Every run still passes, with a workload figure of 374 launches per 1,000 cycles against 377 on the released RTL. In a run of a scratch copy of the testbench with those writes moved off address 7, the launch traces of the released and the changed RTL are identical in every run. The layout of the change (placement in the key builder's region and the scan stitching of the 17 new registers) has not been run.
