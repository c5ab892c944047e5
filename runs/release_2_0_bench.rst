Release 2.0 testbench
=====================

Release 2.0 is the 900 MHz grade of the strip and the lane (``clk`` at 1.111 ns). Its RTL and testbench are
release 1.3's, copied by ``make grade-sources`` into ``build/grade_900/src`` with the patches of releases 1.1 and
1.3. The APB clock stays at 10 ns.

Failure at 1.111 ns
-------------------

We ran the locked bench on the grade copy, before the grade had a patch of its own, with every run of
``designs/spmv_900.json``::

    make bench-verilator BENCH_DESIGN=designs/spmv_900.json BENCH_PERIOD_NS=1.111

Eleven of the twelve runs passed, and ``+test=iterate`` failed::

    BENCH FAIL iterate: end of check: the STATUS.CHK_DONE reads do not bracket the change (last before at -14, first after at -12) (at 61737.339 ns)

The four-state simulator gave the same line. The same copy passed all twelve runs at 1.25 ns.
