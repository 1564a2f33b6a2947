.. ------------------------------------------------------------------
.. 09_signoff_rerun.rst   full sign-off with the recorded figures
.. ------------------------------------------------------------------

=======================================
Run 09: Sign-off with the record
=======================================

Run 08's layout was judged again by every check after a recording run of the
size, placement, slack, power, IR, bench, routing and clock checks had
written ``runs/signoff.csv`` (commit ``a48980c``). Every figure of run 08
repeated exactly, and 29 checks passed again, DRC in 2,990 s.

.. code-block:: text

   FAIL  record   12 of 13 items passed
          fail listed: 6 figures are not in runs/signoff.csv (--record writes
          them): excepted_endpoints, exceptions, max_delays_ns, search_cycles,
          search_overhead_cycles and 1 more
   SIGNOFF FAIL tmu (not signed off): 29 passed; failed: record

The recording run had left out the exceptions, goals and constrained
checks, whose figures the record check also compares. Recording runs of the
exceptions, slack, bench and goals checks and of the constrained check added
them, and the record check then found nothing failing. A full run with the
complete file has not been made, so the block has no SIGNOFF PASS yet. That
run is the next step, and nothing else is known to fail.
