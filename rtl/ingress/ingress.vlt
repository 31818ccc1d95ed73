// ============================================================================
// ingress.vlt — Verilator waivers for linting the ingress unit alone
// ============================================================================

`verilator_config

// Package constants belong to other units and are unused when this unit is linted alone
lint_off -rule UNUSEDPARAM -file "*router_pkg.sv"

// The queue field of the router package is legal SystemVerilog and never a C++ name here
lint_off -rule SYMRSVDWORD -file "*router_pkg.sv"
