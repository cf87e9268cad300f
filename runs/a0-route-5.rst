a0-route-5: root-only trees to global routing
=============================================

The placement of a0-route-4 (RTL a1ca4a4) was taken through the clock-tree, hold and global-route stages of flow commit 1a9a048, whose tree builder builds only the root trees (a0-cts-5).

=========================================== ============ ============
Figure (ss)                                  a0-route-4   a0-route-5
=========================================== ============ ============
Setup after the tree, placement RC, ns       -0.031       +0.034
Setup at global route, ns                    -0.084       -0.089
TNS at global route, ns                      -0.933       -1.026
Hold at global route, ns                     +0.093       +0.071
Global-route overflow, gcells                0            0
Antenna violations after global-route diodes 145          140
=========================================== ============ ============

The global-route stage's electrical report lists 234 violators. The worst is a net that setup repair cloned and rebuffered (``clone27251/A`` at 1.91 ns against 0.75 ns, ``rebuffer27252/X`` at 0.25 pF against 0.20 pF), and the rest are mostly tag-unit pins. Detailed routing was not started in this session, since it takes about 100 minutes before the antenna rounds.
