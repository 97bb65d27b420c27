Mutant proofs
=============

Release 1.2's mutant runs left survivors that, by the reasoning in run ``bench``, change nothing that the block's ports can show: bank 4, 24, 91, 92 and 102, and top 93 and 95. Each was written as a case in ``tests/cases/mutants`` and proved against the unchanged RTL with ``tools/mutant_proof.sh``, first at the module that holds it and then, after a difference, at the enclosing one. The proof starts from a 16-cycle reset (Interface, section Reset and start-up) with ``scan_en`` held at 0 and the SRAM and clock-gate simulation models in place, and lets every register that no reset sets power up with any value. Each proof has a wall budget of 300 s.

Results
-------

Runs on the RTL of commit 4bbf314, which is unchanged since, at 4 threads for the bank and the top and at 4 or 8 below. A frame is half a clock cycle and frames 1 to 32 hold the reset, so frame 33 is the state at the end of the reset and frame 40 follows the fourth clock edge after it.

=================== =========== ===================== ==== ===== ==============================================
case                survivor    scope                 exit s     result
=================== =========== ===================== ==== ===== ==============================================
``winner_reset_88`` bank 4      wgs_group_winners     1    1     ``winners[1760]`` differs in frame 33
\                   \           wgs_bank              1    287   ``winner_key[11]`` differs in frame 40, after
                                                                 two runs with no answer at 300 s
\                   \           wgs_top (u_bank0)     2    301   no answer
``winner_gate_54``  bank 91     wgs_group_winners     1    2     ``winners[1081]`` differs in frame 33
\                   \           wgs_bank              1    291   ``winner_key[0]`` differs in frame 40
\                   \           wgs_top (u_bank0)     2    301   no answer
``winner_gate_13``  bank 102    wgs_group_winners     1    1     ``winners[261]`` differs in frame 33
\                   \           wgs_bank              1    295   ``winner_key[11]`` differs in frame 40
\                   \           wgs_top (u_bank0)     2    302   no answer
``winner_gate_33``  top 93      wgs_group_winners     1    1     ``winners[660]`` differs in frame 33
\                   \           wgs_bank              2    301   no answer
\                   \           wgs_top (u_bank3)     2    301   no answer
``tail_bit``        bank 24     wgs_node_update       1    0     ``update_record[23]`` differs in frame 33
\                   \           wgs_bank              0    106   equivalent (87 s under ``make mutant-proofs``)
``sram_enable``     bank 92     wgs_record_store      1    259   ``record[0]`` differs in frame 33
\                   \           wgs_bank              2    301   no answer
``ready_early``     top 95      wgs_bank_event        1    1     ``read_valid`` differs in frame 36
\                   \           wgs_bank              1    274   ``ready`` differs in frame 36
\                   \           wgs_top (u_bank0)     2    297   no answer
``read_drop``       bad input   wgs_completion_engine 1    8     ``returned`` differs in frame 36
=================== =========== ===================== ==== ===== ==============================================

The unmutated RTL against itself passed at wgs_group_winners (1 s), wgs_completion_engine (3 s) and wgs_bank (93 s), so the set-up alone does not account for a difference or for the time taken. ``make mutant-proofs`` (the tail bit) and ``make mutant-proof-fails`` (``read_drop``, which must differ) run in CI. ``make mutant-proofs-open`` runs the six proofs with no answer (the bank proof of ``sram_enable`` and the five top proofs) and fails. It listed ``winner_gate_33`` at the bank too until the longer budget below decided that proof.

Only ``tail_bit`` is proved. A record's tail is stored and written back, but no output of the bank reads it, as the Interface states in section Node record.

The group-winner mutants leave one group's winner at its power-up value after the reset (``winner_gate_*``), or load it from the group compare while the reset is held (``winner_reset_88``). At the bank that value wins the tree and reaches ``winner_key`` four clock edges after the reset, while ``winner_valid`` is low, so the bank's own outputs show three of them. The sign-off's own proof starts from zeros, where an uncleared winner holds 0 as a cleared one does, which is why it did not set them aside. Inside the top, the stale winner can only be picked once the bank is ready, and that pick reads a cleared record and is cancelled, which rebuilds the group's winner. That reasoning is not proved: every top proof ran out of its budget. ``winner_gate_33`` is the same edit as the other two in another group. Its bank proof, which is also the proof of ``u_bank3`` inside the top, ran out of the budget where the other two ended at 291 s and 295 s.

``winner_reset_88`` found its difference at 287 s in its third run. The first two, with the same job, stopped at the budget, so a decision this close to 300 s can change from run to run.

``sram_enable`` took 259 s to find its difference at the record store alone. The bank's descriptor registers are loaded from ``record`` in every cycle, valid or not, so the extra reads can reach the bank's descriptor outputs while ``descriptor_valid`` is low. The bank proof did not decide whether they do.

``ready_early`` inverts the clear's last-address test in the logic of ``ready`` alone, so bank 0's ``ready`` rises in the first cycle of its clear while the clear runs to its end. The bank's ``ready`` and its event decode show it two clock edges after the reset. In the top the block is ready only when all four banks are, and the top sends a bank no event before that, which is the reasoning that the top proof would have to bear out. The case was first written with the test inverted for the whole clear (``clear_stop``), which stops the clear after its first address. That is another fault: it differed at the bank event's ``clear_active`` and at the bank's ``ready``, had no answer at the top in 301 s, and is caught by the testbench's reset run (run ``bench``).

Longer budgets
--------------

Three open proofs were run again at 4 threads with a longer wall budget (``PROOF_WALL_S``), on the RTL of commit 5f1abca, which is unchanged since commit 4bbf314, beside a CI run on the same machine:

=================== ===================== ======== ==== ====== ==============================================
case                scope                 budget   exit s      result
=================== ===================== ======== ==== ====== ==============================================
``winner_gate_33``  wgs_bank              1,800 s  1    446    ``winner_key[0]`` differs in frame 40
``sram_enable``     wgs_bank              1,800 s  2    1,396  no answer: the search for a relation between
                                                               the registers used up its share (49,416
                                                               registers without a partner)
``ready_early``     wgs_top (u_bank0)     3,600 s  2    3,600  no answer: the wall budget ran out
=================== ===================== ======== ==== ====== ==============================================

``winner_gate_33`` now differs at the bank as the other two group-winner mutants do, four clock edges after the reset while ``winner_valid`` is low, so its bank proof leaves the open list and its top proof (``u_bank3``) stays in it. The two others gave no answer with six and twelve times the budget. The six survivors still rest on reasoning.

Why the proofs did not decide
-----------------------------

Every proof without an answer ran out of the wall budget, and the log names no point that stayed open. The bank holds 294,912 memory bits (eight 256 x 128 record SRAMs and four 128 x 64 key register files). The reference keeps them as memories, while the mutated copy is read as gates, with 251,623 flip-flops and about 894,000 gates, because the checker takes the candidate only at gate level. The decided bank proofs each took 287 s to 300 s, except ``tail_bit`` and the unmutated design. The top holds four banks and dispatch, 860 MB of gate netlist in the mutated copy against a 16 MB reference.
