# Golden image: release 1.0 rebuilt twice

Release 1.0 (commit 17cbaa0, build identifier `17cbaa0f`) is the golden image
of the flash. Its identity is the SHA-256 of its uncompressed image, recorded
in `flow/golden-1.0.txt`, which `make factory-image` checks.

## Runs

Two clean clones of 17cbaa0 were built side by side on 2026-12-27, from
20:49 to 21:42 UTC, each with `make SEED=1 BUILD=out pnr` and then
`make SEED=1 BUILD=out pack flash-image` (the 1.0 flow: heap placer with three
threads, seed 1). Both returned 0 and `check_flash_image.py` passed on both
flash images.

| Tool | Version |
|---|---|
| Yosys | 0.69+post (git sha1 v0.69) |
| nextpnr-ecp5 | 0.11.1 |
| ecppack | 1.4-12-ge821bcb |

| File | Bytes | SHA-256, both rebuilds |
|---|---|---|
| synthesized netlist `synth/rmc_top.json` | | `3d85bded9e54480eb1aada374ee2d23a53796fb85a9e0d3aa907d75d52abd8f7` |
| routed configuration `pnr/seed1/rmc_top.config` | | `6c6e8cfc6829aab4f20d97d5206a58d8a3538e7f0baedc8f8488499d0a0f0443` |
| compressed bitstream `pnr/seed1/rmc_top.bit` | | `a87a23d3602622138c704e0c309da57f5a9623261b79efd672c1b3609c25b482` |
| uncompressed image `flash/rmc_top.bit` | 2,358,873 | `1cb54fd4f1be39eea64abf7125da239bbf8d5b14bc5552785e4016cd54ad1908` |
| 1.0 factory flash `flash/rmc_flash.bin` | 8,388,608 | `ebd460dd4a3e1ddeda32d3332baa4ed48bfc6bec16553f5f8b2f0f26156c80e8` |

The two rebuilds agree in every file, so the flow is deterministic on this
machine type and these tool versions, and the checksum of the uncompressed
image is the golden image's identity. The routed clocks of both equal those of
seed 1 in the release 1.0 record (fifth run):

```
Max frequency for clock '$glbnet$sys_clk': 134.08 MHz (PASS at 125.00 MHz)
Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 190.66 MHz (PASS at 125.00 MHz)
Max frequency for clock '$glbnet$gen_camera[1].u_link.cam_clk': 160.03 MHz (PASS at 140.02 MHz)
Max frequency for clock '$glbnet$obj_clk': 86.36 MHz (PASS at 75.00 MHz)
Max frequency for clock '$glbnet$pix_clk': 117.73 MHz (PASS at 100.00 MHz)
```

## Not checked

The release 1.0 run recorded no checksum, so the rebuilds are compared with
each other and with the release record's timing and synthesis figures, not
with the released file itself. The rebuilt image was not given the netlist
smoke test or the four-state run again; the netlist it comes from is
byte-equal between the rebuilds, and its synthesis figures equal those of the
release run (41,076 LUT4, 8,756 CCU2C, 1,014 LUT RAM, 186 DP16KD, 106
MULT18X18D).
