a0-route-4: tag unit padded, routed to the first antenna round
==============================================================

After a0-route-3 overflowed in the tag unit, every cell of ``u_tags`` got one site of padding on each side in global and detailed placement. With the global-route adjustments of a0-route-3 (0.4, 0.3, 0.1 and 0.1 on met1 to met4) 44 gcells were still one track over, all in the tag unit. With 0.35, 0.25, 0.05 and 0.05 global routing ended with none. The stages before global routing were taken unchanged from the run with the first adjustments, since placement does not read them.

================================= ============ ============ ============
Figure (ss)                       a0-route-3   first adj.   a0-route-4
================================= ============ ============ ============
Global-route overflow, gcells     696          44           0
Setup after the tree, ns          +0.006       -0.031       -0.031
Setup at global route, ns         not run      not run      -0.084
Hold at global route, ns          not run      not run      +0.093
================================= ============ ============ ============

Detailed routing (flow 0fd5bc8, 8 threads) took 13 optimization passes to reach zero violations, about 100 minutes. The antenna check then found 247 nets (290 pins), and the first round of diodes reopened 7,430 violations; the run was stopped in that round, at 1,625 violations, once the own clock check had shown that this database's clock structure was wrong (a0-cts-5). It has no final database and no sign-off run.
