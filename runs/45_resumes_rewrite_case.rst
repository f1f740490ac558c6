Rewrite of another flow during a check
======================================

Function checks only, no layout. The ``resumes`` case of commit 2f337cf adds
flows 96 and 97: a context write for flow 95 lands while flow 96's check runs,
and flow 96 must resume at its chain's next header (verification, Mutants and
coverage). Each command below ran with 4 threads on a working tree with the
content of that commit, the two products side by side. The RTL is release 1.8's.

.. code-block:: text

   signoff run signoff/tlsrx.toml -j 4 --only bench,coverage,mutants
   PASS  bench        15 of 15 items passed, 105 s
   PASS  coverage     3 of 3 items passed, 139 s
   PASS  mutants      2 of 2 items passed, 267 s
           all: 100 % (at least 85), 30 of 30 caught
           control: 100 % (at least 70), 20 of 20 caught (1 set aside)
   SIGNOFF PARTIAL tlsrx (not signed off): 3 passed

   signoff run signoff/tlsrx_s8.toml -j 4 --only bench,coverage,mutants
   PASS  coverage     3 of 3 items passed, 105 s
   PASS  bench        15 of 15 items passed, 140 s
   PASS  mutants      2 of 2 items passed, 306 s
           all: 100 % (at least 85), 30 of 30 caught
           control: 100 % (at least 70), 20 of 20 caught (1 set aside)
   SIGNOFF PARTIAL tlsrx_s8 (not signed off): 3 passed

Coverage was 100% of lines (1,473 of 1,473) and of branches (644 of 644) for
both. The same bench run on a copy of the tree whose candidate tracker has
``rewrite_flow != check_flow`` in ``check_lost``:

.. code-block:: text

   signoff run signoff/tlsrx.toml -j 4 --only bench   (and signoff/tlsrx_s8.toml)
   FAIL  bench        14 of 15 items passed, 56 s   (58 s)
           fail run/test=resumes: BENCH FAIL at cycle 90043: beat 5801 flow 96: out_decrypt 0, expected 1
   SIGNOFF FAIL tlsrx (not signed off): 0 passed; failed: bench

   resumes log, both products:
   BENCH FAIL at cycle 93107: loss at beat 5655 of flow 96: no resume by beat 5800 (none later)
   BENCH FAIL at cycle 93107: 0 events of type 1 flow 96 anchor 0, expected 1 to 1

On the RTL, ``bash tests/bench/run.sh both`` passed 24 of 24 runs, and flow 96
resumed at beat 5787 against its deadline of beat 5800.
