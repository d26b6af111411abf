| Item | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core Fmax (MHz) | 50 MHz | 71.52 | 74.48 | 72.84 | 72.96 |
| clk_mem Fmax (MHz) | 125 MHz | 161.37 | 148.37 | 168.24 | 163.08 |
| clk_mem_capture Fmax (MHz) | - | no paths | no paths | no paths | no paths |
| osc_in Fmax (MHz) | 25 MHz | 189.00 | 199.04 | 180.51 | 184.88 |
| usb_clk_in Fmax (MHz) | 100 MHz | 114.90 | 116.33 | 126.90 | 124.77 |
| clk_core hold slack (ns) | > 0 | 0.407 | 0.407 | 0.407 | 0.407 |
| clk_mem hold slack (ns) | > 0 | 0.407 | 0.407 | 0.407 | 0.407 |
| clk_mem_capture hold slack (ns) | > 0 | no paths | no paths | no paths | no paths |
| osc_in hold slack (ns) | > 0 | 0.408 | 0.410 | 0.413 | 0.515 |
| usb_clk_in hold slack (ns) | > 0 | 0.407 | 0.407 | 0.407 | 0.407 |
| nextpnr hold violations | 0 | 0 | 0 | 0 | 0 |
| Clock crossings | all pass | 9 of 9 pass | 9 of 9 pass | 9 of 9 pass | 9 of 9 pass |
| Result |  | met | met | met | met |

4 passed, 0 failed
