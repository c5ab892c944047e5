Release 3.0 testbench
=====================

Release 3.0 is the two-row derivative ``spmv_2row`` of the 900 MHz grade. Its lanes form four chains of two
around the hub: L0 L1, hub, L4 L5 in the north row and L2 L3, hub, L6 L7 in the south row. Only the top's wiring
changes, as ``eco/release_3_0/rtl/spmv.patch``, which ``make 2row-sources`` applies after the grade's patches in
``build/spmv_2row/src``. The hub keeps its slot order, so west slots 0 and 1 come from L3 and 2 and 3 from L1, and
east slots 0 and 1 from L4 and 2 and 3 from L6. The load stream and APB pass through L0 and L1, and the result
stream, check status and result credit through L5 and L4. The south chains carry gather traffic and the
broadcast only. Instance names, lane ids, the scan order and the ports are those of the grade.

The testbench is the locked bench with its three patches, as the grade's copy holds it, run at 1.111 ns
(``clk``) and 10 ns (``pclk``) without a change.

Lint
----

We linted the derivative's copy and the grade's copy with every warning on (``verilator --lint-only -Wall
--top-module spmv`` over the memory and clock gate models and the design files of ``designs/spmv_2row.json``).
Both gave the same 229 warnings, 228 latch warnings in the clock gate's model and one in the bench's response
check. None is in the RTL.

Bench
-----

Both simulators ran every run of ``designs/spmv_2row.json`` on the derivative's copy, the two-state one with::

    make bench-verilator BENCH_DESIGN=designs/spmv_2row.json BENCH_PERIOD_NS=1.111 BENCH_DIR=build/spmv_2row/bench

and the four-state one with its own target in tools/, with the same settings.

.. list-table::
   :header-rows: 1

   * - run
     - two-state
     - four-state
   * - ``test=workload``
     - pass
     - pass
   * - ``test=roundtrip``
     - pass
     - pass
   * - ``test=onebank``
     - pass
     - pass
   * - ``test=rows``
     - pass
     - pass
   * - ``test=verdict``
     - pass
     - pass
   * - ``test=stalls,seed=1,case=largest``
     - pass
     - pass
   * - ``test=stalls,seed=2,case=rows``
     - pass
     - pass
   * - ``test=core_reset``
     - pass
     - pass
   * - ``test=apb_reset``
     - pass
     - pass
   * - ``test=load_errors``
     - pass
     - pass
   * - ``test=iterate``
     - pass
     - pass
   * - ``test=special``
     - pass
     - pass

The two-state runs took 22 s with the build on 4 jobs, and the four-state runs 3 s. We ran the same bench on the
grade's copy in both simulators, and every log of the derivative is line for line the same as the grade's, apart
from the simulator's closing report. The feedthroughs are wires in the RTL, so the wiring moves no cycle. The
figures are those of the grade::

    FIGURE block_cycles 1763
    FIGURE xload_cycles 512
    FIGURE round_trip_cycles 8

Sign-off function checks
------------------------

After ``make 2row-sources``, with 4 threads::

    signoff run signoff/spmv_2row.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/f2row

It gave SIGNOFF FAIL on the design check alone (327 s). The flow settings and the functional constraints that
the design file names come with the derivative's layout and do not exist yet::

    PASS  lock         3 of 3 items passed, 0 s
    FAIL  design       13 of 14 items passed, 5 s
            fail files: 2 named files do not exist: flow/spmv_2row/config.mk, constraints/spmv_2row_func.sdc
    PASS  bench        16 of 16 items passed, 50 s
    PASS  coverage     3 of 3 items passed, 57 s
    PASS  mutants      2 of 2 items passed, 326 s
    figures: bench_block_cycles=1763 bench_xload_cycles=512 bench_round_trip_cycles=8

The other checks ran without either mode's constraints, so none were put in place for the run. We compared mutants and coverage with the grade
(``signoff run signoff/spmv_900.toml --only mutants,coverage -j 4``, 296 s):

.. list-table::
   :header-rows: 1

   * - run
     - mutants, all
     - mutants, control
     - lines
     - branches
   * - ``spmv_900``
     - 30 of 30 (1 set aside)
     - 19 of 20
     - 900 of 904
     - 374 of 378
   * - ``spmv_2row``
     - 30 of 30 (1 set aside)
     - 19 of 20
     - 900 of 904
     - 374 of 378

Both draws hold the same 51 mutants with the same verdicts, and the same lines and branches are not reached. No
mutant falls in the top, whose wiring holds no operator. The one survivor is mutant 103 (``sum_valid &
sum_is_finish[1]`` inverted in L7's checksum unit), as in the grade. The wiring is therefore held by the bench
results and by the two planted faults below, and not by the mutants.

Planted faults
--------------

Two faults of the new wiring apply to the derivative's copy after its wiring patch:

* ``west_heads_exchanged``: the west heads are on each other's slot pairs, both ways, so west slots 0 and 1 come
  from L1 and 2 and 3 from L3.
* ``head_without_broadcast``: L6 takes a tied-off broadcast, so L6 and L7 see no load.

``make check-2row-faults`` puts each of release 1.1's five faults, release 1.3's old response enable and these
two on a copy of ``build/spmv_2row/src``, runs the bench at 1.111 ns on it, and fails unless the bench fails and
every failed run fails first on one of the fault's messages. It passed in 152 s with 4 jobs::

    PASS failed_counts_passes: 12 failed runs, each first on "CHECKS: register 0x048 reads"
    PASS count_while_high: 12 failed runs, each first on "CHECKS: register 0x048 reads"
    PASS presetn_clears: 1 failed runs, each first on "CHECKS after presetn"
    PASS not_decoded: 12 failed runs, each first on "CHECKS: register 0x048 reads"
    PASS failed_late: 1 failed runs, each first on "end of check, CHECKS read"
    PASS old_response_enable: 1 failed runs, each first on "response_data changed between the acknowledge and the capture"
    PASS west_heads_exchanged: 12 failed runs, each first on "chk_pass is 0, expected 1|SUM_Y: register 0x040 reads|result beat 0 (lane 0"
    PASS head_without_broadcast: 12 failed runs, each first on "chk_done did not rise within 40000 cycles of the last x beat"

With the west heads exchanged, the hub takes L1's requests as L3's and sends the bank requests for L3's x bank to
L1, so the products use the wrong x and the results come back in the wrong order. The runs meet this at three
different checks, so the fault names three messages. Eight runs fail first on the verdict, three on SUM_Y read
back from the wrong lane, and ``onebank`` on its first result beat::

    BENCH FAIL workload: workload: chk_pass is 0, expected 1 (at 9337.008 ns)
    BENCH FAIL apb_reset: APB reset in compute, failing check before, SUM_Y: register 0x040 reads 0xbd7f6820, expected 0x40656964 (mask 0xffffffff) (at 3304.685 ns)
    BENCH FAIL onebank: case onebank result beat 0 (lane 0, rows 0 to 3) is 3e1b57513f97d4873f84cc4ebfd24a4f, expected 3f77f3c93ee4ce5c3f37cd7fbe0812fb (at 7300.379 ns)

Without the broadcast, L6 and L7 never load or finish, and every run ends on the bench's watchdog::

    BENCH FAIL workload: workload: chk_done did not rise within 40000 cycles of the last x beat (at 51878.792 ns)

The four-state simulator gave the same first failure in every run of both new faults. The target was seen to
fail on bad inputs:

* ``west_heads_exchanged`` given a patch that changes only a comment of the derivative's ``spmv.sv``::

      FAIL west_heads_exchanged: the bench passes with the fault

* ``west_heads_exchanged`` given only its verdict message, and ``head_without_broadcast`` given the three
  messages of the exchanged heads::

      FAIL west_heads_exchanged: .../test=apb_reset.log fails first on: BENCH FAIL apb_reset: APB reset in compute, failing check before, SUM_Y: register 0x040 reads 0xbd7f6820, ...
      FAIL head_without_broadcast: .../test=apb_reset.log fails first on: BENCH FAIL apb_reset: APB reset in compute, failing check before: chk_done did not rise within 40000 cycles of the last x beat (at 47375.192 ns)

CI
--

``ci-function-2row`` writes the derivative's copy and runs the function sign-off as above with ``CI_THREADS``.
With 4 threads it took 299 s and failed on the design check alone, as above (bench 16 of 16, coverage, and
mutants in 296 s). It will fail in CI until the derivative's flow settings and functional constraints exist. The
step is not yet part of ``make ci``.

Not run
-------

* Sign-off's faults check and every check after synthesis, for lack of the derivative's netlist and layout.
  The ``[[fault]]`` items of ``spmv_2row`` run in its whole sign-off.
* Synthesis of the patched top and read-back of its netlist.
* The planted faults of releases 1.1 and 1.3 in the four-state simulator. ``make check-2row-faults`` uses the
  two-state simulator, as sign-off's bench check does.
* The whole CI, and ``make signoff``.
