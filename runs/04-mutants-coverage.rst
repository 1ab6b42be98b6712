First coverage and mutant run
=============================

``signoff run signoff/almonte_tpg.toml --only lock,design,bench,coverage,mutants``
on commit 8a87ea4 took 4 minutes on 15 cores:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 23 s
   PASS  coverage     3 of 3 items passed, 31 s
   FAIL  mutants      1 of 2 items passed, 242 s
     all: 73.333 % (at least 85), 22 of 30 caught
     control: 85 % (at least 70), 17 of 20 caught

Coverage meets the 90% line and branch bars. Eight mutants over all modules
survive, four more than the bar allows, and three control mutants survive
within their bar. The survivors point at behaviour the bench does not reach:
the merge's descriptor fill and block links past close sample 49, a drain
read of an entry still in a write buffer, two pipeline registers whose lost
reset is not seen, the reset bypass in test mode, the clear of
``MERGEDROP`` after 16 or more drops, and the start condition of the next
AXI transfer. Each gets a better test; the design and the draw stay as they
are. Until the bar is met the miss stands in ``signoff/pending``.
