Release 1.0 layout digests
==========================

We hashed the layouts of release 1.0 (commit 8bde9d1) at both levels in the working build: the synthesized
netlist, the final DEF, netlist and GDS, and the hand-off views (the GDS copy, LEF, netlist, Liberty and SPEF
at the slow, typical and fast corners, and the SDC of both modes). That is 15 files for each level, 30 in all,
listed with their digests in runs/release_1_0_hashes.csv. flow/scripts/layout_digest.py wrote the table, and
its first line holds the command.

The build from the clean checkout of 08a7f0f (run record signoff_make_1) gives the same 30 digests. Its layout
inputs equal those of 8bde9d1, because ``git diff --stat 08a7f0f 8bde9d1`` lists only README.rst, doc/ and
runs/.

GDS timestamps
--------------

The plain SHA-256 of each GDS differs between the two builds, because the stream-out writes the time of the run
into the BGNLIB record and into every BGNSTR record. For a GDS file the digest therefore hashes the record
stream with the 12 date words of those records left out, and nothing else. Every other file is hashed whole.

We checked that the dates are the only difference. The files have the same length, every differing byte lies in
a date field, and ``strmcmp`` (KLayout) reports no difference:

.. list-table::
   :header-rows: 1

   * - file
     - BGNLIB and BGNSTR records
     - differing bytes
     - bytes outside dates
     - plain SHA-256
     - digest
   * - spmv_lane.gds
     - 143
     - 858
     - 0
     - differs
     - equal
   * - spmv.gds
     - 185
     - 1,110
     - 0
     - differs
     - equal

The hand-off GDS of each level is a copy of its final GDS and has the same digest.

Checking a rebuild
------------------

``make check-release-1-0 BUILD=FOLDER`` compares every file of the table with the build in FOLDER. It only
reads, and it takes about 20 s. A missing file, a GDS that cannot be parsed to its ENDLIB record or a table
without rows fails. It passed on both builds::

    DIGEST PASS 30 files of build match runs/release_1_0_hashes.csv
    DIGEST PASS 30 files of /var/cache/spmv-clean match runs/release_1_0_hashes.csv

On a scratch copy of the 30 files it failed as follows (exit code 1 from the script):

.. list-table::
   :header-rows: 1

   * - change to the copy
     - result
   * - dates of BGNLIB and the first BGNSTR rewritten in the lane's hand-off GDS
     - passes
   * - one XY coordinate of the lane's final GDS moved by one database unit
     - DIGEST-FAIL, sha256 differs (spmv_lane final GDS)
   * - ``DESIGN spmv`` changed to ``DESIGN spmX`` in the strip's final DEF
     - DIGEST-FAIL, sha256 differs (spmv final DEF)
   * - the lane's hand-off LEF deleted
     - DIGEST-FAIL, missing (spmv_lane hand-off LEF)
   * - the strip's hand-off GDS cut to its first 1,000,000 bytes
     - DIGEST-FAIL, record at byte 999996 runs past the end of the file

What the digests do not cover:

* The logs in the views folder and the read-back logs under views/check are not hashed, because they hold run
  times and memory figures.
* A GDS written by another stream-out (other record order, library name or units) fails the check even when
  its geometry is equal. Only the dates are left out.
* Both builds existed before this record. No new rebuild was run for it.
