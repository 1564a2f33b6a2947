.. ------------------------------------------------------------------
.. 65_release_run_1_4.rst   release run of release 1.4
.. ------------------------------------------------------------------

==================================
Run 65: Release run of release 1.4
==================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of
``fd77af7`` with an empty ``build/``, under the release bars, with which
nothing may stand open. It rebuilt run 61's final DEF (MD5
``44d67bddc28df132618695264ee5c5d7``), held the committed views and the
figures that run 61 recorded to it, and printed:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  drc          3 of 3 items passed, 1194 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The whole target took 2,556 s (42.6 minutes), and every script after the command
passed: scan shift of all 16 chains, the four-state run, the clock report,
power and drop at fast, current density (37.8% at slow, 44.0% at fast),
the views check, the chip route trial, the three reset runs and the
floorplan check. The release run leaves out the kit's extra DRC rules, as
the command does for a block of over 10,000 cells; run 61 ran them on the
same layout and found nothing. The project's own row for the final global
route's overflow (``signoff/pending``) is not a sign-off check and did not
stop the release bars.

CI's entry ``.ci/run`` ran beside it on a fresh clone of ``46d09d1``, the
last commit before it that changed a script, a test or a recorded figure
of the main block, with an empty home folder:

.. code-block:: text

   PASS  signoff           375 s
   PASS  proofs           1038 s
   PASS  interface           1 s
   PASS  eco               259 s
   13 passed, 0 failed

in 2,156 s (35.9 minutes). The commits between ``46d09d1`` and ``fd77af7``
add run records, the dry run's recorded figures and documents.

Commit ``fd77af7`` is tagged ``release-1.4``.
