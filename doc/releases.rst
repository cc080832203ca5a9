Releases
========

A release is a commit whose own build, ``make signoff NUM_CORES=8`` on a clean checkout, ended with ``SIGNOFF PASS`` and passed the project's checks on the same database, after which ``signoff run signoff/memc.toml --release`` passed on that database. The release commit adds to the built commit only the records of that build, so that its own ``make signoff`` compares its figures with them. Tags are kept in the repository where it was tagged but may be missing from a copy, so each release is named by its commit.

=======  ========  ===========  ==========  ===================================================  ================================  ===========================
release  commit    tag          date        changes                                              verdict                           run record
=======  ========  ===========  ==========  ===================================================  ================================  ===========================
1.0      bd55910   ``v1.0``     2026-12-21  first signed-off block, built from 4177bd2           ``SIGNOFF PASS``, 30 passed       ``runs/release_seventh.rst``
=======  ========  ===========  ==========  ===================================================  ================================  ===========================
