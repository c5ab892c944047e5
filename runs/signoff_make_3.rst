make signoff from a clean checkout, release 1.2, first run
===========================================================

A clean clone of commit 0399d26 beside the limits folder, with build/ a link to an empty folder, ran ``make
signoff THREADS=8``. It took 3,005 s (50 minutes) and exited with 2. The builds, both sign-off runs and the
digests passed::

    SIGNOFF PASS spmv_lane_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS spmv_eco2: 32 passed; not applicable: antenna, rebuilt
    DIGEST PASS 30 files of build match runs/release_1_0_hashes.csv
    DIGEST PASS 15 files of build match runs/release_1_1_hashes.csv
    DIGEST PASS 28 files of build match runs/release_1_2_hashes.csv

Both runs compared the lock, and each record check found 18 of 18 figures within 2% of runs/signoff.csv. Two
steps failed:

* ``spare-leaf-hold-lane`` and ``spare-leaf-hold-spmv`` failed on the 2 ps loss bound, with the figures of run
  record eco2_01. This is the open item in signoff/pending.
* ``check-scan-faults`` got empty netlist paths (``scan_faults: the netlist /final/spmv_lane.v is missing``).
  ``mk/signoff.mk`` expanded the 1.2 netlist list with ``:=`` before ``mk/spares.mk`` had set the folders. Commit
  5be3e9f makes it a recursive variable, and run record signoff_make_4 repeats the whole target on a new clean
  checkout.

Every other project check on 1.2 passed, with the figures of the Project checks document (Release 1.2).
