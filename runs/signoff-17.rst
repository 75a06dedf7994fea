=========================================================
signoff-17: pd-15 from a clean checkout, whole sign-off
=========================================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran at commit 2dcb19c in a fresh clone with an
empty build folder and an empty environment apart from the tools' paths. It rebuilt pd-15 from
synthesis on with the same final DEF as signoff-16's (sha256 6eb7ab4d), then ran the whole
sign-off of both grades with their power variants, the project's checks with the mean arrival
check's new demonstration (commit 50abd90), the shift group check and the hand-off set. It took
95 minutes, and its largest process held 10.3 GB. It ended::

  SIGNOFF PASS knysna_bin: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS knysna_bin_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
  PASS mean_arrival_faults: the mean arrival check failed on both bad reports
  PASS shift_groups: rtl, 4 start states of u_shift_phase (phase), 1212 clock gates ...
  PASS handoff: 18 files in build/handoff, listed in MANIFEST.rst
  sign-off: 0 failed

Every figure equals signoff-16's: the ``runs/signoff.csv`` that ``--record`` wrote in the clone
is the committed one byte for byte, the four power variants give the same power and drop, and
every project check prints the same line as in signoff-16 (``runs/pd-15.rst``). The hand-off
manifest names commit 2dcb19c with no uncommitted change; signoff-16's named 8be2fbd with the
documents being edited.

The lock check was not applicable in the clone, which has no locked limits beside it to
compare; in the project's own checkout signoff-16 compared them and passed (3 of 3 at 1.1 GHz).
The shift-timing tool item stands as in signoff-16 (``clocks``: 12 clock pins in shift).
