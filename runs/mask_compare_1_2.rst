Mask comparison
===============

The mask comparison of the release 1.2 run of commit 7cb6017 (runs/release_1_2.rst), written by scripts/mask_compare.py (make mask-compare) and copied here from build/reports/mask_compare.rst.

Base ``build/base_1_1/build/cec/6_final.gds``, final ``build/metal_eco/6_final.gds``. Each layer is merged and the two masks are XORed; every layer but V1 and M2 to M7 must be equal, except the M1 landings of V1 cuts that differ (16 here).

.. list-table::
   :header-rows: 1

   * - GDS layer
     - Layer
     - Differing shapes
     - Area (um2)
     - Result
   * - 1/0
     - held
     - 0
     - 0.0000
     - ok
   * - 1/251
     - held
     - 0
     - 0.0000
     - ok
   * - 2/0
     - held
     - 0
     - 0.0000
     - ok
   * - 3/251
     - held
     - 0
     - 0.0000
     - ok
   * - 7/0
     - held
     - 0
     - 0.0000
     - ok
   * - 10/0
     - held
     - 0
     - 0.0000
     - ok
   * - 11/0
     - held
     - 0
     - 0.0000
     - ok
   * - 12/0
     - held
     - 0
     - 0.0000
     - ok
   * - 13/0
     - held
     - 0
     - 0.0000
     - ok
   * - 16/0
     - held
     - 0
     - 0.0000
     - ok
   * - 17/0
     - held
     - 0
     - 0.0000
     - ok
   * - 18/0
     - held
     - 0
     - 0.0000
     - ok
   * - 19/0
     - M1, V1 landings apart
     - 0
     - 0.0000
     - ok
   * - 19/251
     - held
     - 0
     - 0.0000
     - ok
   * - 20/0
     - M2
     - 263
     - 2.2506
     - ok
   * - 20/251
     - M2
     - 0
     - 0.0000
     - ok
   * - 21/0
     - V1
     - 112
     - 0.0363
     - ok
   * - 25/0
     - V2
     - 457
     - 0.1481
     - ok
   * - 30/0
     - M3
     - 226
     - 4.6527
     - ok
   * - 31/0
     - held
     - 0
     - 0.0000
     - ok
   * - 35/0
     - V3
     - 57
     - 0.0246
     - ok
   * - 40/0
     - M4
     - 28
     - 0.9231
     - ok
   * - 40/2
     - M4
     - 0
     - 0.0000
     - ok
   * - 40/251
     - M4
     - 0
     - 0.0000
     - ok
   * - 45/0
     - V4
     - 2
     - 0.0012
     - ok
   * - 50/0
     - M5
     - 1
     - 0.0288
     - ok
   * - 50/2
     - M5
     - 0
     - 0.0000
     - ok
   * - 50/251
     - M5
     - 0
     - 0.0000
     - ok
   * - 55/0
     - V5
     - 0
     - 0.0000
     - ok
   * - 60/0
     - M6
     - 0
     - 0.0000
     - ok
   * - 65/0
     - V6
     - 0
     - 0.0000
     - ok
   * - 70/0
     - M7
     - 0
     - 0.0000
     - ok
   * - 70/2
     - M7
     - 0
     - 0.0000
     - ok
   * - 70/251
     - M7
     - 0
     - 0.0000
     - ok
   * - 88/0
     - held
     - 0
     - 0.0000
     - ok
   * - 97/0
     - held
     - 0
     - 0.0000
     - ok
   * - 98/0
     - held
     - 0
     - 0.0000
     - ok
   * - 100/0
     - held
     - 0
     - 0.0000
     - ok
   * - 235/0
     - held
     - 0
     - 0.0000
     - ok
