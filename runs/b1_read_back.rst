B1: read-back beats read twice
==============================

The first sign-off of the bench on the full RTL failed five runs on one
check:

.. code-block:: text

   FAIL  bench        10 of 15 items passed
     fail run/test=partial: ERROR at 2032.500 ns: old entry at 17000170f0 read twice

A 16-byte beat whose two entries are needed by two different bursts of one
level is read by both bursts: the end of one row and the start of the next
on a level with an odd number of columns, or a run that the return buffer's
free space splits in the middle of a beat. The bounds were right, since
every burst uses only its own half.

Decision: the interface specification now allows a beat to be read by two
bursts of one level, with addresses that never decrease within a level. The
bench checks that rule per beat, and still fails a beat with no needed entry,
an address that goes backwards, and a needed entry that is never read. After
the change, lock, design, bench, coverage and mutants pass:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
