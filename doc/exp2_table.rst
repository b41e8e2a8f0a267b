.. ============================================================================
.. exp2_table.rst
.. Exp2 coefficients, printed by the reference model
.. ============================================================================

The following table gives the exp2 coefficients in decimal.

===== ========== ========== ==========
i     A0[i]      A1[i]      A2[i]
===== ========== ========== ==========
0     4194304    181675     4022      
1     4380002    189719     4200      
2     4573921    198119     4386      
3     4776426    206890     4580      
4     4987896    216050     4783      
5     5208729    225615     4995      
6     5439339    235604     5216      
7     5680159    246035     5447      
8     5931642    256928     5688      
9     6194258    268303     5940      
10    6468501    280182     6203      
11    6754886    292587     6478      
12    7053950    305541     6765      
13    7366255    319068     7064      
14    7692387    333194     7377      
15    8032959    347946     7703      
===== ========== ========== ==========
