068: release 1.0 and 1.1 judged again beside MDA3
=================================================

With the derivative's files in place, one build of ``f36f06f`` rebuilt
release 1.0's partition and top and release 1.1's ECO top; their final DEFs
have run 056's checksums (``runs/056-final-defs.sha256``). ``signoff run``
then judged the three configurations whole, the partition first, without
``--record``, so the record check compared each figure with run 056's:

.. code-block:: text

   SIGNOFF PASS mda_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mda_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS mda_top_eco: 32 passed; not applicable: rebuilt, faults

The project's own checks were not run again on this build; the CI dry runs
of ``4a32f4f`` and ``4d9c53d`` ran release 1.x's landing checks and passed.
