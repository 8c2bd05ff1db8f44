# akebia-gsm scanner images

Two FPGA images of a GSM drive-test scanner for the LFE5U-85F (speed grade 7, CABGA554): Decode, which reports every cell's identity, frame timing, power and system information, and Interference, which keeps identity and timing and adds C/I, per-timeslot power and IQ snapshots. Both are built from this tree with yosys and nextpnr-ecp5 over one interface shell.

The design is described in `doc/specification.rst`, the ports and registers in `doc/interface.rst`, and the review findings in `doc/design_review.rst`.

## Build and test

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It lints the image top, runs the bit-exact model's unit tests and the unit testbenches, runs the top-level scenarios, synthesizes the shell and the Decode image, packs the result for the device and checks every pin against the package database. Other targets, outside CI: `make pnr` (place and route of the image on four seeds), `make model` (the register protocol's Murphi models, which need the `rumur` package).

`build/` holds every output and is not committed.

## Status

Work in progress. See the known issues below.

## Known issues

- The BCCH equalizer and decoder, the C/I engine, the slot-power profiler and the snapshot reader are not built, so the Interference image does not exist yet and the Decode image lacks system-information decoding.
