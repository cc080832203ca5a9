Design review cases: probes on patched RTL
==========================================

Runs: the bench (``tb/run_bench.sh`` with the RTL folder replaced by a patched copy under ``build/probe``), on the RTL of commit 6936702, 2026-12-19. Each probe puts back the hazard that a review finding describes, to see that a bench run fails on it. The patched copies are scratch files and are not kept.

.. list-table::
   :header-rows: 1

   * - finding
     - patch
     - runs
   * - DR-11
     - post-processing of block ``b`` waits for block ``b + 1`` of row ``n + 1``
     - ``vectors`` and ``edges`` fail, ``workload_3d`` passes
   * - DR-13
     - the compensator takes its phase and mode from the input's live settings
     - ``settings_change`` fails, ``workload_3d`` passes
   * - DR-14
     - tile rows 0 and 1 of a picture are written without waiting for the previous picture's last compensated row
     - ``odd_height``, ``workload_3d``, ``settings_change`` and ``tall`` fail

A probe of DR-13 that only changed where the compensator copies its settings from (the input's copy in place of the post-processor's) passed every run. The copy is taken when the compensator starts a picture, before the next picture's first beat can be accepted, so that patch does not bring the hazard back.
