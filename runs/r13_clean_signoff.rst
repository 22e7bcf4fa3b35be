====================================================================
r13: make signoff from a clean clone, both grades (bdc2116)
====================================================================

``make signoff SIGNOFF_JOBS=10 THREADS=4`` in a fresh clone of commit bdc2116 with an empty
build folder (a link to a new, empty cache folder), started 16:35:00 UTC and finished 19:40:43:
**186 minutes** on the 15 cores, layout on 4 threads, each sign-off run on 10 cores, one whole
sign-off run at a time. It built release 1.0's design (frozen, then the late change) and then the
1.25 GHz grade from the sources, and gave SIGNOFF PASS at all six configurations with every own
check passing. Summary (runs/excerpts/r13_summary.txt)::

   PASS pss_lane layout (86 s)
   PASS pss_top layout (175 s)
   PASS signoff signoff/pss_lane.toml: SIGNOFF PASS pss_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS own checks (946 s)
   PASS ECO layout (86 s)
   PASS ECO benches (217 s)
   PASS signoff signoff/pss_top.toml: SIGNOFF PASS pss_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS signoff signoff/pss_lane_eco.toml: SIGNOFF PASS pss_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS flat timing, ECO (927 s)
   PASS pss_lane_fast layout (124 s)
   PASS signoff signoff/pss_top_eco.toml: SIGNOFF PASS pss_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS pss_top_fast layout (187 s)
   PASS signoff signoff/pss_lane_fast.toml: SIGNOFF PASS pss_lane_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS own checks, fast (748 s)
   PASS signoff signoff/pss_top_fast.toml: SIGNOFF PASS pss_top_fast: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS hand-off views (233 s)

``record`` is not applicable in these runs because they write runs/signoff.csv (``--record``);
the file came out unchanged, every figure equal to the committed one (git status clean after the
run).

Time
====

.. list-table::
   :header-rows: 1

   * - part
     - from - to (UTC)
     - minutes
   * - release 1.0, frozen: lane and top layouts, their whole runs, own checks
     - 16:35 - 17:36
     - 61
   * - release 1.0, late change: ECO layout and benches (beside the top's run), ECO lane and top
       whole runs, flat timing of the ECO
     - 17:36 - 18:36
     - 60
   * - 1.25 GHz grade: both layouts (beside the ECO top's run), whole runs, own checks
     - 18:36 - 19:36
     - 60
   * - hand-off views of all three variants
     - 19:36 - 19:40
     - 4

Release 1.0's part took 121 minutes against r10's 114, since the fast lane's layout now runs
beside the ECO top's run; the grade adds 65 minutes. The six whole sign-off runs, one after
another, span 180 of the 186 minutes (16:36 to 19:36); each top's run ends with DRC, which
finishes about 30 minutes after the run's other checks.

Figures
=======

Every sign-off figure equals the committed record (runs/signoff.csv) and the runs it came from:

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS
     - hold at FF
     - power
     - as in
   * - pss_lane
     - +35.1 ps
     - +9.8 ps
     - 50.5 mW
     - r10
   * - pss_top
     - +30.6 ps
     - +9.4 ps
     - 203.7 mW
     - r10
   * - pss_lane_eco
     - +35.1 ps
     - +9.8 ps
     - 50.6 mW
     - r10
   * - pss_top_eco
     - +30.6 ps
     - +9.4 ps
     - 203.7 mW
     - r10
   * - pss_lane_fast
     - +22.8 ps
     - +9.8 ps
     - 56.0 mW
     - r12
   * - pss_top_fast
     - +19.2 ps
     - +9.5 ps
     - 227.8 mW
     - r12

The own checks' lines equal r10's (1.125 GHz: flat setup +23.3 ps, hold +7.7 ps; the ECO's flat
timing within 0.3 ps) and r12's (grade: flat setup +8.4 ps, hold +7.2 ps, SLVT 7.7% of the whole).

Rebuilt files against the hand-off manifests
============================================

``make handoff`` wrote the three variants' manifests (runs/excerpts/r13_handoff_frozen.txt,
r13_handoff_eco.txt, r13_handoff_fast.txt), compared here with ``diff`` on the sorted file lines:

- frozen, against r10 (runs/excerpts/r10_handoff_frozen.txt): all 26 files other than GDS have
  r10's bytes and checksums: databases, DEF, netlists, SPEF at each corner, LEF, Liberty at SS,
  TT and FF, and the mode constraints. The three GDS files (lane, top, assembled chip) have r10's
  sizes and new checksums, since r10's carried the time they were written and these carry a fixed
  one (flow/gds.py). Against r12's rebuild (r12_handoff_frozen.txt) every file is equal, GDS
  included: two builds now give the same GDS bytes.
- ECO, against r10 (r10_handoff_eco.txt): the same, 26 files equal and the three GDS files of
  equal size with new checksums.
- fast, against r12 (r12_handoff_fast.txt, built in the working folder): every file equal, GDS
  included.

The 1.0 layouts therefore come out as in r10, and the GDS files are reproducible from this run
on. The release runs follow on this build (r14).
