Conebill-MEMC reference manual
==============================

Conebill-MEMC is one occlusion-aware motion-compensated interpolation stripe engine of a 3D TV frame-rate converter, built flat in IHP SG13G2 at 120 MHz with seven SRAM macros. The converter has eight engines, and each owns a stripe of 240 pixels of a 1920x1080 picture plus 16-pixel margins.

.. toctree::
   :maxdepth: 2

   architecture
   algorithm
   interface
   verification
   physical
   integration
   releases
   design_review
