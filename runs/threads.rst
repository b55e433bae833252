Threads per cluster
===================

The plan sets THREADS so that a placed tile comes nearest 22,000 instances (standard cells with
taps, buffers, clock and scan cells, without fill and decap). We synthesized the tile at 4, 5 and
6 threads with the same settings (Yosys with ABC mapping for 1,080 ps at SS, RVT and LVT cells),
and placed it at 6 and then at 4.

Synthesis, from ``synth_stat.txt`` of each run::

    6 threads:  23063 7.86E+03 cells    4803 1.4E+03  DFFHQNx1_ASAP7_75t_R
    5 threads:  22123 7.75E+03 cells    4650 1355.94  DFFHQNx1_ASAP7_75t_R
    4 threads:  20822 7.58E+03 cells    4481 1306.66  DFFHQNx1_ASAP7_75t_R

The eight macros (4,836.9 um2) are the same in every run, so the standard-cell area moves by
only 275 um2 over the range. Each thread costs about 160 flops and 1,100 cells.

+---------+-------------------+----------------+-------+----------------------------------+
| threads | synthesized cells | area (um2)     | flops | placed instances with taps       |
+=========+===================+================+=======+==================================+
| 6       | 23,063            | 7,855.0        | 4,803 | 25,338 (2,672 taps)              |
+---------+-------------------+----------------+-------+----------------------------------+
| 5       | 22,123            | 7,746.1        | 4,650 | not placed; about 24,300 scaled  |
|         |                   |                |       | from the 6-thread placement      |
+---------+-------------------+----------------+-------+----------------------------------+
| 4       | 20,822            | 7,579.9        | 4,481 | 23,158 (2,647 taps)              |
+---------+-------------------+----------------+-------+----------------------------------+

Placement adds about 2,300 instances to the synthesized count: taps, and the buffers of
placement repair. Even 4 threads, the smallest count the specification accepts, lands 5% over
22,000, so THREADS is 4.

The placed counts at 4 threads are in ``tile_4threads.rst``. The 5-thread figure is an
estimate and was not run.
