Lane fences in global placement
===============================

The plan puts each lane's logic in a region next to its own SRAM. We tried
this as OpenROAD fences (``dbRegion`` with a group per lane) in three forms.
All three failed in ``global_placement``, and the lanes are now placed by
their connectivity, with fences only where a unit has one large rectangle.

Registers only, one box a lane
  The lane registers (about 15,000 um2 a lane) went into a 41,400 um2 box
  between the SRAM row and the band. The placer treats every fence as
  exclusive, so the lanes' gates were kept out of the boxes and crowded into
  what was left: ::

    [INFO GPL-0019] Utilization:                    89.323 %      (top level)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

Registers and their gates, three boxes a lane
  We gave each lane the gates that lie only in its own fan-in cones (32,000
  um2 a lane with scan) and a fence of the row box plus the two half
  channels beside its SRAM, 56,900 um2. The placer takes a fence's bounding
  box as its area, which then includes the SRAM, and counts the same
  11,692 um2 of blocked area inside every fence, whatever its size: ::

    [INFO GPL-0015] Region area:                 12457.600 um^2  (output_0)
    [INFO GPL-0017] Fixed instances area:        11692.464 um^2
    [ERROR GPL-0301] Utilization 885.698 % exceeds 100%.

Single rectangles only
  Fences now hold the input registers (west strip, 40 um), the alignment and
  output registers (east strip, 90 um) and the threshold unit (central band,
  50 um), each with the gates of its own cones. Every lane is placed freely;
  its SRAM pins, the strips and the band keep it beside its own SRAM, as the
  placement picture of the first full placement shows.

.. list-table::
   :header-rows: 1

   * - Fences
     - Result of global placement
   * - lane registers, one box a lane
     - diverged (GPL-0305)
   * - lane cones, three boxes a lane
     - stopped (GPL-0301)
   * - strips and band only
     - placed, 4 fences at 14-75% of their area

Not checked: whether lane fences would help timing once OpenROAD handles
multi-box fences. The lane regions of the plan are therefore not enforced.
