=======================================================
r24: release 2.0's larches_bfe6 rebuilt from its commit
=======================================================

Design-review finding R24 asks that a release be rebuilt as chip integration
has it: from its commit, in a clean clone with no lock folder beside it. We
cloned the repository into a folder with no ``shared`` neighbour, checked out
b532557 (release 2.0) and ran ``make TOP=larches_bfe6 eco`` with an empty
build (3 minutes 18 seconds), then ``signoff run signoff/larches_bfe6.toml``.

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  record       ...
   figures: ... synth_cells=32598 die_area_um2=19607 ... cell_area_um2=5538 wire_length_um=2.2079e+05 power_mw=62.793
            period_ns=0.90422 setup_slack_ns=0.023235 hold_slack_ns=0.007368 ...
   SIGNOFF PASS larches_bfe6: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every figure equals release 2.0's row of ``runs/signoff.csv``, which r18
recorded and r19 reproduced: 32,598 synthesized cells, 5,538.01 um2 of cells,
220,786 um of wire, 62.793 mW, setup +23.2 ps and FF hold +7.4 ps, and the
``record`` check passed. Without the lock folder the ``lock`` check has
nothing to compare and reports N/A, so the relocked control responses of
release 3.0 cannot break such a rebuild. The release table in the README gives
this command and result for release 2.0.
