Releases
========

A release starts from the build of one commit by ``make signoff NUM_CORES=8`` on a clean checkout, which must end with ``SIGNOFF PASS`` and pass the project's checks on the same database, after which ``signoff run signoff/memc.toml --release`` must pass on that database. The release is the next commit, which adds only that build's records, so that its own ``make signoff`` compares its figures with them. Tags can be missing from a copy of the repository, so each release is named by its commit. The verdict is that of the release run.

=======  ========  ===========  ==========  ===================================================  ================================  ===========================
release  commit    tag          date        changes                                              verdict                           run record
=======  ========  ===========  ==========  ===================================================  ================================  ===========================
1.0      bd55910   ``v1.0``     2026-12-21  first signed-off block, built from 4177bd2           ``SIGNOFF PASS``, 30 passed       ``runs/release_seventh.rst``
1.0.1    65925ca   ``v1.0.1``   2026-12-21  views kept and compared, built from c1f0ada          ``SIGNOFF PASS``, 31 passed       ``runs/release_eighth.rst``
=======  ========  ===========  ==========  ===================================================  ================================  ===========================

Release 1.1, the power recovery, is not cut. Its changes are on ``main`` after 65925ca and have been judged at the clock tree and global route only (``runs/release11_experiments.rst``), against the baseline of ``runs/release11_baseline.rst``. Release 1.0.1 stays the signed-off release until a release build of 1.1 passes.
