# Four-state run after power-up

`make fourstate` (`scripts/fourstate.py`, bench `tests/fourstate/tb_fourstate.sv`)
runs `rmc_top` under Icarus Verilog 13 with every flip-flop starting unknown.
The bench releases `reset_n` after ten `ref_clk` cycles, runs the RGMII receive
clock from time 0, starts idle words on all four camera links at 5 us and
stops at 25.38 us. Every control pin is sampled each nanosecond from eight
cycles of its clock after its domain first leaves reset, and the run fails if
any is unknown or high impedance, or if a domain reset never ends.

| Pins | Domain | Checked |
|---|---|---|
| `sdram_clk`, `sdram_cke`, `sdram_cs_n`, `sdram_ras_n`, `sdram_cas_n`, `sdram_we_n`, `sdram_dqm` | `sys_clk` | always |
| `sdram_ba`, `sdram_a` | `sys_clk` | with a command other than NOP |
| `rgmii_txc`, `rgmii_tx_ctl` | `sys_clk` | always |
| `rgmii_txd` | `sys_clk` | while `rgmii_tx_ctl` is high |
| `mdc`, `mdio` (pulled up), `mdio_oe`, `phy_reset_n` | `sys_clk` | always |
| `flash_cs_n`, the `USRMCLK` clock, `flash_io[3:2]`, `programn`, `led[3]` | `sys_clk` | always |
| `flash_io[0]` | `sys_clk` | while `flash_cs_n` is low |
| `trigger`, `led[2:0]` | `pix_clk` | always |

`sdram_dq` and `flash_io[1]` are inputs or data and are not checked. The flash
and SDRAM are stood in for by pull-downs on `flash_io[1]` and `sdram_dq`, so
the flash engine reads an idle status and an ID of zero.

## Result at commit 33aeb66

The run passed in 35.7 s of wall time.

```
fourstate: pll reset ends at 2.540 us
fourstate: sys_clk reset ends at 2.564 us
fourstate: eth_rx_clk reset ends at 2.564 us
fourstate: obj_clk reset ends at 2.567 us
fourstate: pix_clk reset ends at 2.570 us
fourstate: cam_clk[0] reset ends at 5.158 us
fourstate: 22743 samples, 0 unknown pin values, 0 resets not ended at 25.380 us
fourstate: PASS
```

`tests/test_fourstate.py` runs it in CI with two copies of the RTL in which a
register is left without its reset. Both must fail, and did at 0276a59:

| Register left without reset | First unknown pins |
|---|---|
| `mdc` and `mdio_oe` in `eth_mdio` | `mdc`, `mdio`, `mdio_oe` at 2.637 us, 68,229 unknown values |
| `heartbeat` in `rmc_top` | `led[3]` at 2.637 us |

## Limits

The run covers the power-up reset of every domain only. A reset of one domain
from the register bus, a PLL unlock and the relock of a lost camera are not
run with unknown initial values. The camera domains leave reset when their
word clocks first run (a synchronizer without a reset of its own), and the
cameras are not trained within 25 us. The SDRAM initialization waits 200 us and
the PHY reset pulse lasts 10 ms, so neither the first SDRAM command nor the
first MDIO frame falls in the run. No flip-flop starts unknown on the device,
where every flip-flop takes its set or reset value at configuration, so the run
shows the reset logic and not the power-up state of the silicon.
