| Item | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core Fmax (MHz) | 50 MHz | 67.65 | 71.79 | 67.32 | 64.96 |
| clk_mem Fmax (MHz) | 125 MHz | 175.53 | 155.67 | 170.04 | 166.89 |
| clk_mem_capture Fmax (MHz) | - | no paths | no paths | no paths | no paths |
| clk_mem_capture_b Fmax (MHz) | - | no paths | no paths | no paths | no paths |
| osc_in Fmax (MHz) | 25 MHz | 202.43 | 201.01 | 203.09 | 206.70 |
| usb_clk_in Fmax (MHz) | 100 MHz | 130.33 | 144.28 | 128.19 | 135.43 |
| clk_core hold slack (ns) | > 0 | 0.327 | 0.407 | 0.407 | 0.407 |
| clk_mem hold slack (ns) | > 0 | 0.407 | 0.407 | 0.407 | 0.407 |
| clk_mem_capture hold slack (ns) | > 0 | no paths | no paths | no paths | no paths |
| clk_mem_capture_b hold slack (ns) | > 0 | no paths | no paths | no paths | no paths |
| osc_in hold slack (ns) | > 0 | 0.489 | 0.410 | 0.410 | 0.410 |
| usb_clk_in hold slack (ns) | > 0 | 0.342 | 0.342 | 0.342 | 0.342 |
| nextpnr hold violations | 0 | 0 | 0 | 0 | 0 |
| Clock crossings | all pass | 9 of 9 pass | 9 of 9 pass | 9 of 9 pass | 9 of 9 pass |
| Result |  | met | met | met | met |

4 passed, 0 failed
