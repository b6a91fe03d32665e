spc_pixel-floorplan-2
=====================

``NUM_BINS`` went from 16 to 32 after trial synthesis, which added 5,834 um2 of cells and 144
flops. The outline was derived again by the rule of the first record, from the areas measured on
the 32-bin layout, and came to 67 rows: 880 x 193.12 um.

======================================  ============  =============
Figure                                  16 bins       32 bins
======================================  ============  =============
Rows, die height                        61, 176.8 um  67, 193.12 um
Synthesized area                        52,313 um2    58,147 um2
Flops in the scan chains                4 x 355       4 x 391
Utilization after placement             46.3%         46.8%
Utilization after tree and hold repair  49%           49.7%
Utilization routed                      50%           49.8%
Setup slack routed, ss, extracted (ns)  +1.09         +0.95
Hold slack routed, ff, extracted (ns)   +0.07         +0.07
Router violations, antenna violations   0, 0          0, 0
======================================  ============  =============

Global routing left one gcell edge one track over its adjusted capacity, with free tracks on the
layer itself, and detailed routing closed with no violation.

The 16-bin layout was checked by sign-off's timing, layout and deck groups; the 32-bin one has not
been through a whole sign-off run yet.
