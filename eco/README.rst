ECO patches
===========

The metal-only ECO stage of the top (``flow/eco.mk``, ``flow/eco/``) takes
release 2.0's routed top and the patch of its next change from this folder:

- ``rtl.patch``: the change of ``rtl/``, as ``git diff`` writes it from the
  project's root;
- ``bench.patch``: the change of ``tb/``, the bench's cases for it;
- ``designs/kielce_bdc_eco_runs.json`` (beside the other design files): the
  ECO top's bench runs and files, which join the top's in the ECO top's
  design file.

The patches here are release 2.1's: ``STATUS`` bit 9 (a group that leaves
out a branch that ``CTRL`` enables) and the clearing write of bits 8 and 9.
``flow/eco/status_bits.tcl`` maps them onto spare cells. The change is now in
``rtl/`` and ``tb/``, so the patches no longer apply, and the stage is out of
the build. ``make kielce_bdc_eco`` builds the ECO top at commit bb954ea, and
the flow's README describes the stage.
