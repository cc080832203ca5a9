Releases
========

A release starts from the build of one commit by ``make signoff NUM_CORES=8`` on a clean checkout, which must end with ``SIGNOFF PASS`` and pass the project's checks on the same database, after which ``signoff run signoff/memc.toml --release`` must pass on that database. The release is the next commit, which adds only that build's records, so that its own ``make signoff`` compares its figures with them. Tags can be missing from a copy of the repository, so each release is named by its commit. The verdict is that of the release run.

=======  ========  ===========  ==========  ===================================================  ================================  ===========================
release  commit    tag          date        changes                                              verdict                           run record
=======  ========  ===========  ==========  ===================================================  ================================  ===========================
1.0      bd55910   ``v1.0``     2026-12-21  first signed-off block, built from 4177bd2           ``SIGNOFF PASS``, 30 passed       ``runs/release_seventh.rst``
1.0.1    65925ca   ``v1.0.1``   2026-12-21  views kept and compared, built from c1f0ada          ``SIGNOFF PASS``, 31 passed       ``runs/release_eighth.rst``
=======  ========  ===========  ==========  ===================================================  ================================  ===========================

Release 1.1, the power recovery, is deferred and not cut. Its changes were taken out of ``main`` at b85eea3 and stay in the history up to 04094a5, with their records (``runs/release11_baseline.rst``, ``runs/release11_experiments.rst``). ``main`` holds release 1.0.1's design with the repairs of the repair build (``runs/repair_build.rst``), laid out with a diode of its own at each SRAM pin in the antenna build (``runs/antenna_build.rst``), whose sign-off ended ``SIGNOFF OPEN`` with only release 1.1's power goal pending, so no release is cut from it. Release 1.0.1 stays the signed-off release.
