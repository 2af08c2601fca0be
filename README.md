# Sneezeweed-MGT: multicast group table

`mgt` is the IGMP/MLD snooping group table with source filtering of a 48-port
switch ASIC. It answers one lookup per core clock: a request with a VLAN, a
group and a source returns the egress port mask, after a 4-way hashed group
lookup and a walk of the group's source buckets. The CPU writes the table over
APB4, and an aging sweep removes ports that are no longer refreshed. The block
is one flat level in ASAP7, with 14 fakeram macros, signed off at 960 MHz, and
raised to 1.0 GHz by timing ECO on the frozen database.

![placed layout](doc/images/placed.png)

## Status

The block is not signed off. The RTL, testbench, reference model, constraints
and the flow through detailed placement are in place. Clock tree, routing, GDS
and the whole sign-off run are open. Figures come from the runs named in
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, base revision | 960 MHz | open | |
| Core clock, ECO revision | 1.0 GHz | open | |
| Sustained first-bucket lookups | at least 996 per 1,000 cycles | open | |
| First-bucket latency | at most 9 cycles | open | |
| Cells | about 50,000 | open | |
| SLVT share of cells | at most 35% | open | |
| Starting utilization | 52% | open | |
| Static IR drop per rail | at most 3% | open | |
| Scan chain length | at most 500 flops | open | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Self-checking testbench and simulation models of the macros |
| `model/` | Python reference model and the vector generator |
| `tests/` | Model tests and, in `tests/cases/`, the generated vectors |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration, hooks and floorplan generator |
| `scripts/` | The project's own checks of the floorplan, scan and clock tree |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Plan, interface specification, physical design, integration notes, design review |
| `runs/` | Run table and the record of each run that decided something |

## Tools

The flow needs OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog and Python 3 with
pytest. Sign-off is the installed `signoff` command, which the project requires
and does not contain.

## Commands

The test command, which CI runs through `.ci/run`, is

    make check

It runs the model tests, `signoff run signoff/mgt.toml --only lock,design,bench`,
the flow through global placement with the floorplan and scan checks, and
`signoff run --early` on the placed database.

Other targets: `make bench` runs the testbench alone, `make vectors` rewrites
the model vectors, `make synth`, `make floorplan` and `make place` run the flow
stages, and `make signoff` rebuilds the design and runs the whole sign-off.
The `build/` folder may be a link to a cache folder.
