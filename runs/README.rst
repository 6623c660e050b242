Runs
====

This folder keeps a record of each layout and sign-off run of the adm block that decided something, failed ones
included. ``runs.csv`` gives every run a row with the stage it reached and its timing, routing and area figures, and
each ``.rst`` file tells you the cause, the fix and the figures before and after for one run. Figures that rest on the
register files' typical-only timing views are estimates.

``release_1.0.rst`` records the clean-checkout ``make signoff`` and the ``--release`` run of release 1.0, with
``release_1.0_manifest.txt``, the manifest of its hand-off folder. ``worst_paths.rst`` holds the worst paths of the
clean-checkout run, written by ``make paths``, and ``signoff.csv`` the figures that run recorded.

``release_1.1.rst`` records the clean-checkout ``make signoff`` that built and signed off both releases and the
``--release`` run of release 1.1, with ``release_1.1_manifest.txt``, the manifest of its hand-off folder.
``read_clear_eco.rst`` records the read-to-clear ECO: its estimate, what it inserted and where, its working sign-off
runs and the DRC runs on further seeds.

``adm_1200_closure.rst`` records the timing closure of the 1.2 GHz grade: the path classes of its first placed run
and every attempt, with paths before and after. ``release_2.0.rst`` records the clean-checkout ``make signoff`` that
built and judged all three levels, the grade's figures against release 1.1, the DRC runs on further seeds of the
grade's layout, and ``release_2.0_manifest.txt``, the manifest of the grade's hand-off folder.
``release_1.0_rebuild_manifest.txt`` is the manifest of the 1.0 layout as it now rebuilds, with the zero-stamp GDS.

``release_2.1.rst`` records the clean-checkout run and the ``--release`` run of the grade's 2.1 layout, its figures
against release 2.0, and ``release_2.1_manifest.txt``, the manifest of its hand-off folder.
``drc_21_not_covered_seeds1-16.txt`` lists the DRC windows of that layout that no seed up to 16 checked.
``release_2.2.rst`` records the testbench release: each new check with its bad case, coverage, mutants, the bench at
several periods, the clean-checkout run that signed off all three layouts with the new bench, and
``worst_paths_adm_1200.rst``, the worst paths of the grade written by ``make paths-1200``. The record of the mutant
survivors, ``mutant_survivors.rst``, gives the reason each survivor stands, with the trace and proofs of the
``forward_hit`` reset mutant.

``release_2.3.rst`` records the APB bridge repair: the fault, the ECO on each of the three layouts, the bench's new
case before and after the repair, the distinct-bank figure over banks that never idle, and the clean-checkout run
that built and judged the three repaired levels, with the manifests of their hand-off folders.
