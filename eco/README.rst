Metal-only changes
==================

A metal-only change is made on the routed top of a release and leaves that
release's RTL, scripts and databases as they are, so that ``make`` still
rebuilds the base byte for byte. No change is open on this release. Release
1.5 (commit 34779ff) is the last one built this way, and its change lives in
this folder at that commit.

A change consists of these files, named after the change (``NAME``):

=====================================  =====================================================
file                                   contents
=====================================  =====================================================
``eco/NAME.patch``                     RTL, design file and testbench changes, which make
                                       applies to a copy of ``rtl``, ``tb`` and ``designs``
                                       (``scripts/eco_source.py`` points the copy's design
                                       files at the patched sources)
``eco/NAME.changes``                   the change list: spares used, pins moved, nets made
``eco/map_NAME.py``                    the generator of the change list, run on the base's
                                       final DEF by ``make eco-changes``
``constraints/ifp_top_eco_MODE.sdc``   each mode's constraints, the base's with what the new
                                       logic needs
``signoff/ifp_top_eco.toml``           the change's sign-off configuration (below)
=====================================  =====================================================

``make ECO_NAME=NAME eco`` synthesizes the patched copy for the proofs and
applies the change list to the base's final top (``flow/lib/eco_metal.tcl``:
spares connected, touched nets routed again, no cell added, removed,
resized or moved). The GDS takes every shape below Metal1 of the top cell
from the base's GDS (``flow/lib/eco_fill.py``), since the fill script would
otherwise move Activ fill around new vias. ``make ECO_NAME=NAME
eco-checks`` runs the change's own checks (checks, section "Metal-only
change"), and ``make signoff`` and ``make views`` take the change in when
``ECO_NAME`` is set.

The base-layer check (``scripts/check_base_layers.py``) compares the layers
below Metal1 and the partition's cell of two GDS files. ``make
base-layers-case`` runs it on the base against itself, which must pass, and
against a copy with one standard cell moved by 0.48 um
(``tests/cases/checks/move_gds_cell.py``), which must fail.

Sign-off configuration
----------------------

The change's configuration includes the base's locked limits and IR drop
sources, reads the change's files, and holds the base's layout by a
``[frozen]`` table and goals of no changed cell. The rest (macros, crossings,
allowances, decks) is copied from ``signoff/ifp_top.toml``::

  include = ["signoff/ifp_top.limits.toml", "signoff/ifp_top_sources.toml"]
  name = "ifp_top-eco"
  design = "$build/eco/src/designs/ifp_top.json"

  [vars]
  build = "build"

  [files]
  synth = "$build/eco/ifp_top/synth/synth.v"
  def = "$build/eco/ifp_top/metal.def"
  gds = "$build/eco/ifp_top/metal.gds"

  [frozen]
  start = "$build/ifp_top/eco.def"
  keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
  reason = "a metal-only change on the base's routed top"

  [[goal]]
  figure = "cells_added"
  max = 0

  [[goal]]
  figure = "cells_removed"
  max = 0

  [[goal]]
  figure = "cells_resized"
  max = 0

  [[goal]]
  figure = "cells_moved"
  max = 0

  [[goal]]
  figure = "nets_rerouted"
  max = 500

  [[mode]]
  name = "func"
  sdc = ["constraints/ifp_top_eco_func.sdc"]

  [[mode]]
  name = "shift"
  sdc = ["constraints/ifp_top_eco_shift.sdc"]

The bound on rerouted nets is set from the change list. Release 1.5's change
touched 299 nets and rerouted 466 with the router's repairs beside them.
