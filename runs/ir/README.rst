Static IR-drop maps
===================

These maps show the static drop on VDD and VSS at power-virus load, before and after each change of the power grid that was kept.
Each PNG holds a before panel above an after panel, on one colour scale in mV that runs from the lowest to the highest pin drop of the pair.
Each 1 um bin shows the worst supply pin inside it, and grey bins hold no pin.
The ring marks the worst pin of the panel, with its drop in mV.
The macros are outlined and labelled with their wrapper instance.
The voltage files list each macro once, at its centre (the dot inside each outline), so the worst point of every map is the pin of ``u_ctx_a.u_ram`` at (175.58, 109.01) um.

The voltage files come from OpenROAD's ``analyze_power_grid`` as run by ``signoff`` (check ``ir``), at the TT power of the virus run with each 256x64 macro counted at 1.5 mW and each 64x64 macro at 1.0 mW.
The supply is 0.7 V, read from the sign-off's own ``ir/VDD.tcl``. A VDD drop is 0.7 V less the pin voltage, and a VSS drop is the pin voltage.

The limit
---------

The specification allows a static drop of 3% of the supply on VDD and on VSS at 1.25 times the virus power.
Static drop is linear in current, so sign-off holds it as 2.4% at virus power (``ir_drop_pct`` in ``signoff/osimo_ipf.limits.toml``).
At 0.7 V that is 16.8 mV at virus power, or 21 mV at 1.25 times it.

.. list-table::
   :header-rows: 1

   * - Sign-off
     - Net
     - At virus power
     - At 1.25 times virus power
     - Limit, 3% at 1.25 times
   * - Run 3
     - VDD
     - 62.69 mV, 8.96%
     - 78.37 mV, 11.20%
     - missed
   * - Run 3
     - VSS
     - 79.40 mV, 11.34%
     - 99.25 mV, 14.18%
     - missed
   * - Run 6 (release 1.0)
     - VDD
     - 9.37 mV, 1.34%
     - 11.72 mV, 1.67%
     - met
   * - Run 6 (release 1.0)
     - VSS
     - 5.87 mV, 0.84%
     - 7.34 mV, 1.05%
     - met
   * - Release 1.1
     - VDD
     - 9.37 mV, 1.34%
     - 11.71 mV, 1.67%
     - met
   * - Release 1.1
     - VSS
     - 5.87 mV, 0.84%
     - 7.34 mV, 1.05%
     - met
   * - Release 1.3 (release run at ``1b9fd4c``)
     - VDD
     - 9.42 mV, 1.35%
     - 11.78 mV, 1.68%
     - met
   * - Release 1.3 (release run at ``1b9fd4c``)
     - VSS
     - 5.88 mV, 0.84%
     - 7.35 mV, 1.05%
     - met
   * - Release 1.4 (design of record; record run of its build, ``runs/release1_4.rst``)
     - VDD
     - 9.82 mV, 1.40%
     - 12.27 mV, 1.75%
     - met
   * - Release 1.4 (design of record; record run of its build, ``runs/release1_4.rst``)
     - VSS
     - 5.88 mV, 0.84%
     - 7.35 mV, 1.05%
     - met

Maps
----

.. list-table::
   :header-rows: 1

   * - File (VDD, VSS)
     - Before
     - After
     - Change
   * - ``trial_m7_vdd.png``, ``trial_m7_vss.png``
     - trial ``v0``
     - trial ``v1``
     - M7 straps join the M6 straps to the mesh
   * - ``trial_mesh5_vdd.png``, ``trial_mesh5_vss.png``
     - trial ``v1``
     - trial ``v12``
     - mesh from 1.6 um every 10 um to 1.8 um every 5 um per rail
   * - ``trial_ctx_m5_vdd.png``, ``trial_ctx_m5_vss.png``
     - trial ``v12``
     - trial ``v13``
     - M5 every 1.08 um over the context macros (the grid of runs 4 to 6)
   * - ``signoff_run3_run6_vdd.png``, ``signoff_run3_run6_vss.png``
     - run 3 sign-off
     - run 6 sign-off
     - all three, on the rebuilt design
   * - ``signoff_release1.0_release1.1_vdd.png``, ``signoff_release1.0_release1.1_vss.png``
     - release 1.0 sign-off
     - release 1.1 sign-off
     - release 1.1's tree, hold repair, Vt recovery and ECO; the grid is unchanged

The trials are maps of run 3's routed database with its grid redrawn and no signal wire changed, not sign-off figures, and each of their titles says "Trial".
The step from ``v1`` to ``v12`` changes the mesh pitch and width together. The pitch alone (``v5``, 1.6 um every 5 um) gave 1.66% and 1.09%, and is not drawn.

.. list-table::
   :header-rows: 1

   * - Panel
     - Database
     - Voltage files
     - VDD worst
     - VSS worst
   * - Trial ``v0``: run 3's grid, M5 to M8 pads, mesh 1.6 um every 10 um
     - ``build/pdn_try/v0.odb``
     - ``build/pdn_try/v0_VDD.voltage.csv``, ``v0_VSS.voltage.csv``
     - 62.93 mV, 8.99%
     - 79.49 mV, 11.36%
   * - Trial ``v1``: M7 straps 0.544 um every 10.8 um, mesh 1.6 um every 10 um
     - ``build/pdn_try/v1.odb``
     - ``build/pdn_try/v1_VDD.voltage.csv``, ``v1_VSS.voltage.csv``
     - 20.56 mV, 2.94%
     - 14.20 mV, 2.03%
   * - Trial ``v12``: M7 straps, mesh 1.8 um every 5 um
     - ``build/pdn_try/v12.odb``
     - ``build/pdn_try/v12_VDD.voltage.csv``, ``v12_VSS.voltage.csv``
     - 10.90 mV, 1.56%
     - 7.36 mV, 1.05%
   * - Trial ``v13``: the same, M5 every 1.08 um over ``u_ctx_a`` and ``u_ctx_b``
     - ``build/pdn_try/v13.odb``
     - ``build/pdn_try/v13_VDD.voltage.csv``, ``v13_VSS.voltage.csv``
     - 9.50 mV, 1.36%
     - 5.97 mV, 0.85%
   * - Run 3 sign-off
     - ``build/flow/run3/results/asap7/osimo_ipf/base/6_final.odb``
     - ``build/signoff_full/ir/VDD.voltage.csv``, ``VSS.voltage.csv``
     - 62.69 mV, 8.96%
     - 79.40 mV, 11.34%
   * - Run 6 sign-off
     - ``build/flow/results/asap7/osimo_ipf/eco/6_final.odb`` of run 6, read as ``layout/final.odb`` of its sign-off folder
     - ``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv`` of run 6's sign-off folder
     - 9.37 mV, 1.34%
     - 5.87 mV, 0.84%

Every worst point is the pin of ``u_ctx_a.u_ram`` at (175.58, 109.01) um.
Run 6's sign-off folder is ``build/signoff/osimo_ipf`` of the clone that built run 6, whose ``build/`` was a link to a cache folder of the build machine.
The report of ``build/signoff_full`` lists run 3's ``6_final.odb`` with the same sha256 as the file (``03d1b838``), and run 6's report lists ``eco/6_final.odb`` with the sha256 of its ``layout/final.odb`` (``91e4d720``). ``scripts/ir_maps.sh`` checks both before it draws.

The trials and run 4's grid table
---------------------------------

The trial files are those of the grid table in ``run4.rst`` (Power grid). Each was matched by the grid measured on its database (strap width and pitch on M5 to M9) and by its drop, taken from its voltage file, to 0.01%.

.. list-table::
   :header-rows: 1

   * - Row of the table
     - Trial
     - VDD, VSS from the voltage file
   * - Run 3: M5 to M8 pads, mesh 1.6 um every 10 um
     - ``v0`` (``g0`` is the same database)
     - 8.9893%, 11.3556%
   * - M7 straps 0.544 um every 10.8 um, joined to M6 and M8
     - ``v1``
     - 2.9369%, 2.0283%
   * - The same, mesh 2.0 um every 10 um
     - ``v2``
     - 2.5701%, 1.7830%
   * - M7 straps, mesh 1.6 um every 5 um
     - ``v5``
     - 1.6590%, 1.0927%
   * - M7 straps, mesh 1.8 um every 5 um
     - ``v12``
     - 1.5573%, 1.0514%
   * - The same, with M5 every 1.08 um over the context macros (chosen)
     - ``v13`` (``vf`` is the same database, by sha256)
     - 1.3576%, 0.8523%
   * - The same, with M7 every 5.4 um and M5 every 1.08 um over all macros
     - ``v8``, drop only
     - 1.2937%, 0.7756%

The last row is matched by its drop only. The grid of ``v8`` has the 1.6 um mesh every 5 um, not the 1.8 um mesh that "the same" implies, and no trial has the 1.8 um mesh with those straps.
That row is not drawn.
``v13`` has the same straps and via count as run 6's database (163 M5, 23 M7 and 24 M8 shapes on VDD, 42,109 VDD vias), and ``v0`` the same as run 3's.
The trial of run 3's grid (``v0``) gives 8.99% and 11.36% against the sign-off's 8.96% and 11.34%, because the trials feed the grid at the bump points found on each redrawn M9 mesh (49 on VDD, 39 on VSS) and run 3's sign-off at the 50 and 40 points of its ``power.sources``.
The trials were made by scripts kept beside them in ``build/pdn_try`` (``try.sh``, ``regrid.tcl``, ``pdn_v.tcl``, ``ir.py``). These scripts are not in the repository, so the trial databases cannot be rebuilt from a checkout. Only their maps can be redrawn, while the folder exists.

Drawing the maps
----------------

``scripts/ir_maps.sh SIGNOFF_DIR RUN [OUT]`` writes the outline files and all eight maps, from the repository root, into ``OUT`` (``runs/ir`` by default); ``SIGNOFF_DIR`` must lie in the repository or behind its ``build/`` link::

    scripts/ir_maps.sh build/signoff/osimo_ipf 6

It fails on a missing file, on a sign-off report that does not name the expected database with that file's sha256, or on a supply that differs between the sign-off scripts.
``IR_TRIALS`` and ``IR_RUN3_SIGNOFF`` move the trial folder and run 3's sign-off folder from ``build/pdn_try`` and ``build/signoff_full``.
The outlines come from each database through OpenROAD, with every instance of a block master (``macros_run3.txt`` from run 3's ``6_final.odb``, ``macros_run6.txt`` from run 6's sign-off copy). The trial databases keep run 3's macro placement, and run 6's placement is the same.

Each map is one call of ``scripts/ir_map.py``, for example ``trial_m7_vdd.png``::

    python3 scripts/ir_map.py --supply 0.7 --out runs/ir/trial_m7_vdd.png \
      --title "Static IR drop at power-virus load, VDD: run 3's grid, then M7 straps (trials)" \
      --outlines runs/ir/macros_run3.txt \
      --panel build/pdn_try/v0_VDD.voltage.csv 0.7 "Trial on run 3: run 3's grid, M5 to M8 pads, mesh 1.6 um every 10 um, VDD" \
        "build/pdn_try/v0.odb, run 3's 6_final.odb with its grid redrawn" \
      --panel build/pdn_try/v1_VDD.voltage.csv 0.7 "Trial on run 3: M7 straps 0.544 um every 10.8 um, mesh 1.6 um every 10 um, VDD" \
        "build/pdn_try/v1.odb, run 3's 6_final.odb with its grid redrawn"

The other maps differ in their files and titles, as listed above, and VSS maps give 0 V as the nominal voltage.
The sign-off pair takes one outline file per panel (``--outlines`` twice).

``scripts/ir_map.py`` fails, with a ``FAIL`` line and exit status 1, on a voltage file that it cannot read: a missing file or column, a row with the wrong number of fields, a value that is not a finite number, a pin outside the die, or no rows.
On ``tests/cases/ir_map_bad.csv``, whose last row is cut short::

    $ python3 scripts/ir_map.py --outlines runs/ir/macros_run6.txt --out build/ir_map_bad.png \
        --panel tests/cases/ir_map_bad.csv 0.7 "damaged voltage file" tests/cases
    FAIL tests/cases/ir_map_bad.csv:4: 4 fields, the header has 6
    exit status 1, no PNG written

The release maps are made by ``scripts/ir_maps_release.sh`` from the two releases' sign-off folders: release
1.0's release run and release 1.1's record run (``signoff run ... --record``). Their headings name each folder
relative to the ``build/`` link of the checkout that drew them. The macro outlines are in
``macros_release1.0.txt`` and ``macros_release1.1.txt``. Release 1.0's worst pins are 9.37 mV (1.339%) on VDD and
5.87 mV (0.839%) on VSS; release 1.1's are 9.37 mV (1.338%) and 5.87 mV (0.839%), at the same pin.
