First synthesis and the replay depth
====================================

Both levels were synthesized at 1.0 GHz on the slow corner's LVT and SLVT
libraries, the partition with its four RAMs and the top with each partition as
a box. The partition was synthesized at three replay depths to set
``REPLAY_DEPTH``, which the specification names as the sizing parameter.

.. list-table::
   :header-rows: 1

   * - Level
     - ``REPLAY_DEPTH``
     - Cells
     - Registers
     - Clock gates
   * - partition
     - 12
     - 9,665
     - 4,145
     - 91
   * - partition
     - 16
     - 10,454
     - 4,389
     - 95
   * - partition
     - 24
     - 11,503
     - 4,878
     - 103
   * - top (own cells)
     - any
     - about 31,300
     - 10,686
     -

Eight partitions and the top come to about 104,000 cells at depth 16 and
123,300 at depth 24, against the estimate of 202,000. Every depth in the
accepted range leaves the total below the estimate, so we set the depth to 24,
the nearest. Nothing was added to reach a size.

The partition is smaller than its estimate of 23,000 because its state is
flops the function needs and little else (tags 64 x 27 bits, 24 replay entries,
an 8-entry request queue and the pipeline). The top is larger than its
estimate of 18,000. The gather with its output queue (eight whole quads of 512
bits and the output register) is about 12,300 cells, and the scoreboard with
its age triangle about 9,700.

Not checked in this run: timing beyond the synthesis estimate, which met the
clock at every depth with 1 to 13 ps to spare by the estimate.
