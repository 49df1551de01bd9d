top-grid-2: the top grid strengthened at the south-east corner
==============================================================

The static drop of top-signoff-1 (4.58% on VDD, 4.71% on VSS, at the completion reorder register
file) was read from the sign-off's own current file: the register file draws 10.5 mA through 88
M4-M5 vias into M5, but only 2.9 mA reaches it down the 14 M6-M7 vias nearby and 3.2 mA through 4
M7-M8 vias. The rest came along M6 from up to about 160 um west, because the M8 straps stood 21.6 um
apart and minimum-width M7 (12.5 ohm/um) between them carried little.

The grid script of the top was changed step by step (commit ``29ce573``), each step judged by
running the grid stage on the floorplan of top-signoff-1, moving that layout's cells onto it and
running OpenROAD's ``analyze_power_grid`` with the sign-off's layer resistances, sources on the M9
straps and instance powers. The old grid rebuilt this way gave exactly the sign-off's 4.58% and
4.71%. Every figure rests on the SRAMs' typical-only model and 1.5 mW each, so all are estimates.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - top-signoff-1's grid
     - 4.58%
     - 4.71%
   * - VSS M6 half a pitch from VDD, an M8 strap over each M6 strap row, V6 and V7 via arrays
     - 1.32%
     - 1.25%
   * - and M5 every 1.08 um over the SRAMs
     - 1.02%
     - 0.99%
   * - and M5 pairs every 2.7 um, short M7 straps over the SRAMs
     - 0.40%
     - 0.71%
   * - and M5 every 0.54 um over the register file (committed)
     - 0.37%
     - 0.58%
   * - committed grid, with the logic of the lanes' strips spread over the rest
     - 0.43%
     - 0.58%

The grid takes 7.8% of the M5 tracks (3.5% before), 6.5% of M6 and 3.4% of M7, with no strap on a
reserved M7 track. Not run: a placement, routing or sign-off run on this grid, so the ``ir``, ``drc``
and ``grid`` checks have not judged it. About 86,000 V7 cuts on the wide M8 straps will add markers
of the deck's rule V7.M8.AUX.2, one of its stock-marker rules, which the sign-off does not count.
