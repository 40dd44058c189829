Hold margins of the top's stages, on release 3.0's placement
============================================================

Release 3.0's top took 514 hold cells in its clock tree stage and 549 in its
routing stage, both at a margin of 0.1 ns, and its ECO none. The routing stage
timed the global routes, where release 3.0's tree-stage cells already sat, and
its repair padded every endpoint once any one lay under the margin. The ECO
stage had been mending only the endpoints under its margin since release 2.0.

The tree and routing stages now take the same repair option from the shared
hold hook, and each has a margin of its own, derived in the specification
(section Hold margins of the top's stages) from release 3.0's routed database
timed under the placement's estimate, the global routes' estimate and the
extraction (``make hold-drift``). At the endpoints under 0.15 ns, hold fell by
at most 0.066 ns from the placement's estimate and 0.067 ns from the global
routes', so the tree stage takes 0.07 ns and routing 0.08 ns, with the ECO's
guard of 0.01 ns on top. The falls lie in the clock branches::

    u_frame_store.gen_data[7].stored[2]/SCD, fast   launch   data    capture  credit  slack
    placement estimate                              1.4239   0.1512  1.5967   0.1133  0.1363
    global routes                                   1.3670   0.1515  1.5526   0.1063  0.1172
    extracted                                       1.1637   0.1446  1.3770   0.0948  0.0702

Rebuild
-------

The top was laid out again from its clock tree stage on release 3.0's
placement (run 83, on release 3.0 with commit bb9f865's flow, ``make kamchatka-final`` with the placement and the
lane's layout and views held), and carried through routing, the ECO and the
final stage::

    cts    [INFO RSZ-0046] Found 255 endpoints with hold violations.
    cts    [INFO RSZ-0032] Inserted 204 hold buffers.
    route  [INFO RSZ-0046] Found 221 endpoints with hold violations.
    route  [INFO RSZ-0032] Inserted 175 hold buffers.
    eco    found: 14 slew violations; 10 capacitance violations

The ECO added 27 buffers for slew and capacitance, and no hold cell. The views,
flat timing and sign-off's timing and power checks then ran on the new layout
(``signoff run signoff/kamchatka.toml --only timing`` and ``--only power``,
each with an ``--out`` folder of its own).

=====================================  ======================  ======================
figure                                 release 3.0             this layout
=====================================  ======================  ======================
hold cells, tree stage                 514                     204
hold cells, routing stage              549                     175
hold cells, ECO                        0                       0
hold cell area                         9,948 um2               3,740 um2
hold cell power, tree / routing        0.055 / 0.043 mW        0.036 / 0.011 mW
sign-off power of the top              62.107 mW               62.035 mW
cells of the final top                 33,157                  32,338
routed hold at fast, flow              +0.066 ns               +0.053 ns
sign-off setup, slow / typ / fast      +0.983 / 2.201 / 2.911  +0.855 / 2.114 / 2.848
sign-off hold, slow / typ / fast       +0.185 / 0.133 / 0.087  +0.189 / 0.123 / 0.041
flat setup, slow / typ / fast          +0.875 / 2.164 / 2.875  +0.565 / 2.069 / 2.802
flat hold, slow / typ / fast           +0.136 / 0.091 / 0.066  +0.136 / 0.090 / 0.053
=====================================  ======================  ======================

The hold cells' power is the sum of their instances in sign-off's power table
(``power/instances.tsv``) at the workload, release 3.0's from its sign-off run.
Sign-off's worst hold at the fast corner is now the CORDIC tag path from
``u_cordic.gen_step[14].u_stage.out_tag[3]`` into ``u_cordic.offset_tag[3]``,
at +0.041 ns, where the flow's fast scene and flat timing read +0.053 ns or
more. Flat setup at the slow corner fell to +0.565 ns on a CORDIC path whose
launch register ``u_cordic.radius_offset[9]`` drives 0.146 pF; sign-off's
worst setup stays on ``m_axis_tready`` at +0.855 ns.

On this layout ``make hold-drift`` gives falls of 0.076 ns from the placement's
estimate and 0.069 ns from the global routes', above the derived figures by
0.010 and 0.002 ns. The routing stage mended what the tree stage's margin left
(worst hold -0.051 ns on the global routes), and the ECO found no hold to mend.

Not run or not checked
----------------------

* Only sign-off's timing and power checks ran on the new layout; DRC, LVS,
  the IR drop and the rest were not run.
* The lane was not laid out again. Its tree and routing stages keep release
  3.0's repair, which pads every endpoint at 0.05 ns, so that release 4.0's
  lane repeats release 3.0's layout (commit f238681); their margins were not
  derived.
* The top's floorplan and placement were held as built, since the stage
  settings file is among their inputs, so their stamps are out of date in
  this build folder.
* Sign-off's worst hold at the fast corner is 0.012 ns under the flow's, and
  at ``u_cordic.offset_tag[1]`` it reads +0.042 ns against the flow's
  +0.059 ns. On release 3.0 sign-off read 0.021 ns over the flow. The cause
  was not looked into.
