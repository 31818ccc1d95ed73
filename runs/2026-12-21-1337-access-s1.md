# Place and Route, Access Variant, Seed 1

Written by flow/run_record.py on 2026-12-21 13:37 UTC from commit 0439d289546b with these files modified: flow/floorplan.py, flow/report.py, flow/synth.tcl, rtl/common/secded_enc.sv, rtl/lookup/lookup.sv, rtl/lookup/lookup_leaf.sv, rtl/qm/qm.sv, rtl/qm/qm_reader.sv, rtl/qm/qm_state.sv, rtl/sram/sram_ctrl.sv, rtl/sram/sram_dq_pad.sv, rtl/sram/sram_oreg.sv, flow/region_test.py, flow/release_check.py, flow/run_record.py.
Command: `make pnr VARIANT=access SEED=1 PLACER=static PNR_ROUTER=router2 FLOORPLAN=0 PNR_LIMIT=2400`.

nextpnr-ecp5 ran with the static placer, router2 and floorplan regions off. Result: stopped at the wall-clock limit of 2400 s, after 2400 s.

This was a trial run. These files replaced the design files of the same name: `build/flow/patch/sram_ctrl.sv`.

The SRAM control outputs were taken straight from their ODDRX1F cells in a trial copy of sram_ctrl.sv, because the committed file inverts them after the cell and does not pack.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 943 s (input hash d531dda5a109).

| Cell | Count |
|---|---:|
| LUT4 | 56,072 |
| CCU2C | 5,967 |
| TRELLIS_FF | 40,130 |
| DP16KD | 185 |
| MULT18X18D | 4 |

## Utilization

The placer's utilization is given below.

| Resource | Bel | Used | Available | Share |
|---|---|---:|---:|---:|
| LUT4 | TRELLIS_COMB | 77,030 | 83,640 | 92.1 % |
| FF | TRELLIS_FF | 40,130 | 83,640 | 48.0 % |
| EBR | DP16KD | 185 | 208 | 88.9 % |
| MULT18 | MULT18X18D | 4 | 156 | 2.6 % |
| IO | TRELLIS_IO | 162 | 365 | 44.4 % |

## Change

The figures below compare this run with 2026-12-21-1319-access-synth.md.

| Figure | Before | After |
|---|---:|---:|
| LUT4 | 56453 | 56072 |
| FF | 42595 | 40130 |
| EBR | 185 | 185 |
| COMB | - | 77030 |
| Status | pack failed: ERROR: ODDRX1F 'u_core.u_sram.u_b_ctrl.g_bit[2].u_oddr' Q output must be connected only to a top level output | stopped at the wall-clock limit of 2400 s |

## Report Lines

```
Info: 	              DP16KD:     185/    208    88%
Info: 	        TRELLIS_COMB:   77030/  83640    92%
Info: Strict legalising 517 cells...
Info: HPWL after legalise: 588197.812500 (delta: 204921.750000)
Info: Strict legalising 73378 cells...
Info: HPWL after legalise: 717914.000000 (delta: 134543.875000)
Info:   at iteration #25: temp = 0.000000, timing cost = 4075, wirelen = 570278
Info:   at iteration #30: temp = 0.000000, timing cost = 4073, wirelen = 569796
Info:   at iteration #35: temp = 0.000000, timing cost = 4118, wirelen = 569506
```

<!-- figures {"COMB": 77030, "EBR": 185, "FF": 40130, "LUT4": 56072, "status": "stopped at the wall-clock limit of 2400 s"} -->
