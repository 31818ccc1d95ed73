# Synthesis and Pack, Access Variant

Written by flow/run_record.py on 2026-12-21 13:19 UTC from commit 429e3e34d66c with these files modified: flow/floorplan.py, flow/report.py, flow/synth.tcl, rtl/common/secded_enc.sv, rtl/downlink/downlink.sv, rtl/downlink/downlink_sched.sv, rtl/downlink/downlink_tx.sv, rtl/ingress/ingress.sv, rtl/lookup/lookup.sv, rtl/lookup/lookup_leaf.sv, rtl/qm/qm.sv, rtl/qm/qm_reader.sv, rtl/qm/qm_state.sv, rtl/sram/sram_ctrl.sv, rtl/sram/sram_dq_pad.sv, rtl/sram/sram_oreg.sv, rtl/uplink/link_lane_rx.sv, rtl/uplink/uplink_port.sv, rtl/uplink/uplink_rx.sv, flow/region_test.py, flow/release_check.py, flow/run_record.py.
Command: `make flow-pack VARIANT=access SYNTH_PROFILE=full`.

Result: pack failed: ERROR: ODDRX1F 'u_core.u_sram.u_b_ctrl.g_bit[2].u_oddr' Q output must be connected only to a top level output.

This synthesis ran at 11:49 UTC on commit 701b662 with the unit edits then in the work tree, and its record was written afterwards, so the commit and file list above are those of the time of writing. Packing stopped at the SRAM control outputs, which the controller inverts after their ODDRX1F cells. nextpnr requires an ODDRX1F output to drive a top-level port directly. The design had fallen from 67,910 LUT4 in the first round to 56,453, so it was no longer over the device in LUT4, and the utilization of the packer is therefore missing from this record. The place and route runs that followed used a trial copy of sram_ctrl.sv with the inversion removed.

## Synthesis

The netlist came from Yosys `synth_ecp5 -nowidelut` with the full ABC9 script in 774 s (input hash none).

| Cell | Count |
|---|---:|
| LUT4 | 56,453 |
| CCU2C | 6,270 |
| TRELLIS_FF | 42,595 |
| DP16KD | 185 |
| MULT18X18D | 4 |

## Report Lines

```
ERROR: ODDRX1F 'u_core.u_sram.u_b_ctrl.g_bit[2].u_oddr' Q output must be connected only to a top level output
ERROR: Packing design failed.
0 warnings, 2 errors
```

<!-- figures {"EBR": 185, "FF": 42595, "LUT4": 56453, "status": "pack failed: ERROR: ODDRX1F 'u_core.u_sram.u_b_ctrl.g_bit[2].u_oddr' Q output must be connected only to a top level output"} -->
