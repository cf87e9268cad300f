a0-route-3: RTL copies and cloned gates, stopped at global routing
==================================================================

The RTL with the row-select and stall copies (a1ca4a4) went through the flow of a0-cts-4 (31f28a4). After the tree the worst setup slack was +0.006 ns at ss with placement parasitics, hold +0.056 ns, the gates led their registers by 0.275 to 0.420 ns, and 24 port-path registers stood more than 0.45 ns from the mean.

Global routing did not converge. After 30 extra iterations 696 gcells were over capacity by one or two tracks on every layer::

    met1            556081        242356           43.58%             1 /  1 / 107
    met2            582755        247136           42.41%             1 /  2 / 185
    met3            622886        230535           37.01%             1 /  1 / 202
    met4            395986        112586           28.43%             1 /  2 / 202
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay in the tag unit, x 2,000 to 2,900 um and y 800 to 1,400 um, and 8,510 of the 10,135 nets that the report names are in ``u_tags``: row selects, the 32-way read trees and the shift chain. The four row-select copies a lane added wire there. Run a0-route-4 pads the tag unit's cells by one site on each side in placement and lowers the global-route adjustment of met1 and met2.
