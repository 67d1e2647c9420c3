004 The lane alone at the slow corner
=====================================

Commit 8d17c6e, ``python3 scripts/lane_timing.py``: ``edge_lane`` synthesized
alone with Yosys and ABC against the slow Liberty, timed in OpenSTA at
7.30 ns with 0.219 ns setup uncertainty and 5% derates, without wires. The
second column is after buffering high-fanout nets, which the block flow does
at placement. This is the design-review test of the divider stages.

::

    worst setup slack (ns) per register group
    group   synthesized   repaired
    s1_          -0.150      4.831
    s2_           0.461      1.860
    s3_           2.003      2.003
    s4_           2.318      2.298
    s5_           3.101      3.101
    s6_           1.674      1.676
    s7_           1.684      1.684
    s8_           2.925      2.925
    s9_           2.488      3.749
    s10_          3.831      3.842
    cells 3624, area 64969 um2, kept registers 62

A radix-2 divide step measured about 3.3 ns here, not the 1.5 to 1.8 ns the
plan assumed, and three steps in one stage gave -3.6 ns. Each divider stage
therefore forms one digit (2, 3 and 2 bits) from precomputed multiples of the
denominator; the bits are those of restoring division. The s1 figure before
repair is the snapshot enable driving 32 flops unbuffered.
