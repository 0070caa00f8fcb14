Main takes release 1.3
======================

Release 1.3 was a metal-only ECO on release 1.2, with its function held as
patches that a copy of main's 1.2 sources took. Main now holds that function
in its own sources, and the releases are rebuilt from their commits.

Sources
-------

Release 1.3's RTL, testbench, model, four-state bench and design
description patches were applied to main's files (commit 3783729). Each RTL
file of that commit is byte for byte the file of the patched copy that the
release runs of 1.3 built (``build/eco_1_3/src/rtl`` of release 1.3's
build). The ten faults of the new function now patch main's RTL, and the
fault ``saturation_clear_loses_clip`` was rebased onto the clearing logic.

Equivalence
-----------

After the tap count became a define (commit 857582a and later), the
four-tap netlist synthesized from main's sources was proved equal to the
RTL of commit 3783729, that is, to the patched RTL of release 1.3, with
``make equivalence-commit EQUIVALENCE_COMMIT=3783729`` on commit 6a971d4:

.. code-block:: text

   equivalence: history macros renamed from g_macro.u_macro to u_macro: 8
   equivalence: Verdict: EQUIVALENT (exit 0): ... register by register,
     assuming inputs held at constants: scan_en=0, test_mode=0;
     control_rule: off (glitches on clocks and resets are not looked for)
   equivalence: resources "wall_s":10.99,"cpu_s":32.07,"peak_rss_mb":901

The history macros gained a generate level with the choice of macro by
taps, so a copy of the netlist names them by their earlier path before the
proof. Without that copy the check ends with no answer (exit 2), because
the macros do not pair. The four-tap synthesized netlist of main differs
from the one of commit 3783729 only in those eight instance names.

Rebuilt releases
----------------

Run rel13 is ``make release-1.3 signoff-1.3`` from a clean clone of
commit 554cb89 with an empty build folder, at 8 threads (31 minutes).
Release 1.3's commit (63019e1) was extracted, its Makefile rebuilt release
1.2 and checked its sums, and applied the ECO; the ECO layout then matched
the sums of release 1.3's release runs, and that commit's own sign-off
passed:

.. code-block:: text

   pfb/final.def: OK
   pfb/final.v: OK
   synth/pfb.v: OK
   global_place/scan_chains.txt: OK
   pfb/final.gds: OK (sum without writing times)
   eco_1_3/pfb/final.def: OK
   eco_1_3/pfb/final.v: OK
   eco_1_3/synth/pfb.v: OK
   eco_1_3/pfb/scan_chains.txt: OK
   eco_1_3/pfb/final.gds: OK (sum without writing times)
   PASS  frozen       7 of 7 items passed
   PASS  goals        26 of 26 items passed
   PASS  faults       13 of 13 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS pfb_eco_1_3: 32 passed; not applicable: lock, levels
   check-masks-fault: PASS, the damaged copy failed

The lock check was not applicable: it found nothing to compare against
beside the extracted tree. Release 1.3's own release runs compared the
locked limits. The project's own checks of release 1.3 (floorplan,
clocks, scan shift, four-state, power sources, TopMetal2, withdrawn macro,
masks) passed after the sign-off. ``make release-1.2`` and ``make
signoff-1.2`` use the same arrangement for commit 280a3cc; release 1.3's
rebuild above includes release 1.2's and matched its sums, while ``make
signoff-1.2`` itself was not run from main.
