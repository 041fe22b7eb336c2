.. ===========================================================================
.. r03_transition_limit.rst : design transition limit against repair area
.. ===========================================================================

=================================
Run 3: transition limit
=================================

1 Run
=====

The SRAM address pins carry a 0.04 ns transition limit in their typical-only
view that no cell meets at ss. The constraints hold them instead to the
design's maximum transition, which the timer can only set on the whole
design. Three values were placed on the same 32-point netlist (tree of commit
``088ff97`` with the constraints then uncommitted), 2 threads.

2 Results
=========

The table gives the placed result for each limit.

======  ============  ===============  ===============  ==========
Limit   Cells         Cell area um2    Repair area      WNS ns
======  ============  ===============  ===============  ==========
0.5 ns  113,123       1,066,809        +23.1 %          -0.19
1.0 ns  84,504        900,233          +7.1 %           -0.45
1.5 ns  79,901        869,353          +3.5 %           -0.52
======  ============  ===============  ===============  ==========

3 Decision
==========

1.0 ns is used, under a tenth of the symbol period. Repair at 0.5 ns cost a
fifth of the area for 0.26 ns of slack, which the tree and routing stages
recover more cheaply.
