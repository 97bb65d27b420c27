Closure of the top's IR drop
============================

The whole sign-off of the top (run signoff, commit c514f99) failed its static IR drop at each bank's entry. This run widened the top's M8 and M9 straps, regenerated the feed points, and took the top again from its grid stage to GDS with the partitions' views unchanged. Commit 75bc959.

Cause
-----

The failing items of the whole run::

    FAIL  ir
        fail drop/VDD: 2.641 % (at most 2), 18.5 mV at u_bank1 (323.121, 264.102)
        fail drop/VSS: 2.9043 % (at most 2), 20.3 mV at u_bank0 (84.105, 263.718)

Both places are the centres of banks. The current file shows how sign-off feeds a hardened block: each bank's 55.6 mA enters at exactly one node on each of its 31 M6 pin straps of a rail, at the bank's centre column, and leaves that node along the pin in both directions to the V6 arrays of the nearest M7 straps::

    M6,316.6400,264.1020,M6,323.1210,264.1020,9.868e-04
    M6,323.1210,264.1020,M6,327.4400,264.1020,1.184e-03
    M6,327.4400,264.1020,M7,327.4400,264.0100,9.198e-04

Every crossing of an M7 strap with a pin strap has a via array (16 M7 straps by 31 pins a rail over each bank, 28 cuts or 0.29 ohm each), and the bank's abstract already gives each of its M6 straps whole as a pin, so neither was the cause. The stretch of M6 pin from the entry node to the first via array is one resistor in the current file, which fixes its drop exactly: 6.75 mV at ``u_bank1`` on VDD and 5.67 mV at ``u_bank0`` on VSS. The other 11.7 and 14.7 mV lay in the top's mesh. The current then reaches M8 near the bank's middle, and the 1.6 um M8 straps every 21.6 um carried about 7 mA each sideways to M9 straps 10 to 20 um away, which put about 8 mV on M8 and 3 mV on M9 along the worst path. The bumps already cover the banks at the same pitch as the rest of the die.

Fix
---

The M8 and M9 straps are now 2.0 um wide, the deck's widest, every 6.0 um for each rail, with the two rails 3.0 um apart. The power section of the plan gives the sizing from the current. The feed points were rewritten by ``flow/top/power_sources.py``, which now places the bumps at the fixed 43.2 um pitch in a checkerboard and feeds every M9 strap of a bump's rail under its 16 um pad, instead of one strap a bump. The bump count is unchanged (88 VDD, 70 VSS).

Two strap pitches were tried on the grid stage's database before placement, by running again the IR script that the failed run had left in its report folder, with the feed points of each grid (the old ones for the first row, the new generator's for the others). The top's cells are absent there and add little:

========================== ========== ==========
M8 and M9 straps            VDD        VSS
========================== ========== ==========
1.6 um every 21.6 um        2.64%      2.90%
2.0 um every 10.8 um        1.64%      1.42%
2.0 um every 6.0 um         1.14%      1.10%
========================== ========== ==========

Results
-------

``signoff run signoff/wgs_top.toml --only power,ir`` on the routed top::

    PASS  power        3 of 3 items passed, 158 s
    FAIL  ir           2 of 3 items passed, 565 s
            fail pending/drop/*: nothing fails under the pending row wgs_top:ir:drop/*: remove the row
            note: static, with ideal supplies: VDD at the 1200 points of power.sources; VSS at the 910 points of power.sources

with the drop items::

    drop/VDD   pass  1.137 % (at most 2), 7.96 mV at u_bank1 (323.121, 264.102)
    drop/VSS   pass  1.0984 % (at most 2), 7.69 mV at u_bank0 (84.105, 263.718)

The pending row of the drop no longer covered a failure, so it was removed. Total power stayed at 179.5 mW.

Drop at each place, from the voltage files:

=============================== ============= ============= ============= =============
place                           VDD before    VDD after     VSS before    VSS after
=============================== ============= ============= ============= =============
top's own cells, worst          0.63%         0.34%         0.74%         0.32%
``u_bank0`` entry               2.31%         1.10%         2.90%         1.10%
``u_bank1`` entry               2.64%         1.14%         2.33%         1.04%
``u_bank2`` entry               2.30%         1.10%         2.90%         1.10%
``u_bank3`` entry               2.59%         1.13%         2.38%         1.04%
``u_dispatch`` entry            1.83%         0.84%         2.04%         0.90%
M6 pin to first via array       6.75 mV       5.63 mV       5.67 mV       5.15 mV
=============================== ============= ============= ============= =============

The last row is at the worst bank of each rail. The M6 pin from the entry node to the first via array now holds two thirds or more of the drop. It comes from sign-off placing a bank's whole current on one node of each pin strap, where the bank's cells draw it along the strap, so the real drop there is smaller. With the bank's own 0.43%, each rail now sees 1.57% against the 3% limit.

``--only grid,drc,lvs,routing`` on the same layout::

    PASS  grid         7 of 7 items passed, 231 s
    PASS  routing      5 of 5 items passed, 420 s
    PASS  lvs          7 of 7 items passed, 478 s
    PASS  drc          3 of 3 items passed, 1034 s
            note: the deck ran on 315 of the die's 1575 windows; --seed draws others
            note: 291450 markers lie in 14 rules that stock blocks break too, and are not judged

The unjudged markers rose from 154,593 to 291,450. The rise is all in V7.M8.AUX.2 (37,783 to 174,348), the rule that wants a V7 cut as wide as its M8, which every via array under a wide strap breaks. The top now has about four times as many M7 to M8 crossings. No marker of the maximum M8 and M9 width (M8.W.5, M9.W.5) or of the V6, V7 and V8 spacing was found in the windows checked.

Not run
-------

The bank and dispatch were not rebuilt, and their sign-off reports were taken from the earlier whole run. Timing, the bench and the other checks of the top were not run on this layout. The flow's own report gives setup +14.9 ps and hold +11.3 ps, against +20.6 ps and +10.7 ps before. The bump model with five points on each strap under a pad has not been compared with a model of the package.
