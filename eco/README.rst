ECO patches
===========

The functional ECO stage of the top (``flow/eco.mk``, ``flow/eco/``) takes a
routed top and the patch of its next change from this folder:

- ``rtl.patch``: the change of ``rtl/``, as ``git diff`` writes it from the
  project's root;
- ``bench.patch`` (where the bench changes): the change of ``tb/``.

``make kielce_bdc_eco ECO_START=FOLDER ECO_SCOPE='PATTERN'`` applies both to
copies in ``build/kielce_bdc_eco/``, synthesizes the patched top, and brings
the changed cones into ``FOLDER/6_final.odb`` (``FOLDER`` also holds the
start's ``1_synth.v`` and ``reports/scan_chains.txt``; ``PATTERN`` names the
instances that the patch changes). ``make eco_frozen`` then writes the
``[frozen]`` table for the ECO top's sign-off configuration, ``make
equiv-kielce_bdc_eco`` proves its netlist against the patched RTL, and ``make
eco_checks`` runs the project's checks on it. The flow's README describes the
stage.

No patch is open: release 1.2's ECO (the automatic window offset from the
offset that the branch applied at the sync) is part of the RTL and the bench
since release 2.0.
