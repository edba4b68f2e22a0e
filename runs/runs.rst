Runs
====

One row per run that decided something. Slack is at the slow corner in the
``func`` mode unless noted. Each row links to its record.

==== ============================ ========== ============= ========== ============ ========= ========== ========== =================
Run  Level and stage              Commit     WNS (ps)      TNS (ps)   Hold (ps)    Overflow  DRC        Cells      Record
==== ============================ ========== ============= ========== ============ ========= ========== ========== =================
1    hdr_slice synthesis          <71f6995   -235 (est.)   n/a        n/a          n/a       n/a        42,500     01-first-synthesis
1    hdrcache synthesis           <71f6995   -146 (est.)   n/a        n/a          n/a       n/a        90,928     01-first-synthesis
2    hdrcache synthesis           71f6995    +110 (est.)   n/a        n/a          n/a       n/a        n/a        02-top-port-registers
3    hdrcache placement           f16f52c    +17.5         0          n/a          n/a       n/a        127,155    03-crossbar-stages
4    hdr_slice synthesis          98e5705    -106.5 (est.) n/a        n/a          n/a       n/a        45,323     04-first-full-layout
4    hdr_slice detailed route     98e5705    +16.2         0          +12.1 (FF)   0         0          62,973     04-first-full-layout
4    hdrcache synthesis           98e5705    -47.1 (est.)  n/a        n/a          n/a       n/a        91,709     04-first-full-layout
4    hdrcache placement           98e5705    +45.2         0          n/a          n/a       n/a        122,062    04-first-full-layout
4    hdrcache clock tree          98e5705    +15.5         0          -123 (SS)    n/a       n/a        n/a        04-first-full-layout
4    hdrcache global route        98e5705    -352          -284,308   -254 (SS)    failed    n/a        n/a        04-first-full-layout
5    hdr_slice sign-off           98e5705    +27.7         0          +8.7         n/a       0          62,973     05-slice-signoff
6    hdr_slice sign-off checks    76ad18a    +24.9         0          +11.4        n/a       0          62,482     05-slice-signoff
6    hdrcache clock tree          76ad18a    +25.7         0          -133 (SS)    n/a       n/a        n/a        06-top-trunk-wiring
7    hdr_slice sign-off checks    33d3894    +31.1         0          +11.4        n/a       0          62,183     07-scan-enable-slew
7    hdrcache placement           33d3894    +25.9         0          n/a          n/a       n/a        120,795    07-scan-enable-slew
7    hdrcache clock tree          33d3894    +25.3         0          -153 (SS)    n/a       n/a        n/a        07-scan-enable-slew
8    hdrcache global route        33d3894    -739 (est.)   -365,406   -200 (SS)    156 edges n/a        150,981    08-top-first-route
8    hdrcache detailed route      33d3894    n/a           n/a        n/a          n/a       797,047    150,981    08-top-first-route
8    hdrcache placement, regions  33d3894    -305 to       n/a        n/a          n/a       n/a        129,996 to 08-top-first-route
                                             -1,719                                                     198,053
9    hdr_slice detailed route     199c32a    +11.3         0          +25.2 (SS)   0         0          62,977     09-slice-edge-rows
9    hdr_slice sign-off           199c32a    +16.4         0          +10.9 (FF)   n/a       0          62,977     09-slice-edge-rows
9    hdrcache placement           199c32a    +59.1         0          n/a          n/a       n/a        120,941    09-slice-edge-rows
9    hdrcache clock tree          199c32a    -65.4         -386       -130.5 (SS)  n/a       n/a        n/a        09-slice-edge-rows
10   hdr_slice detailed route     9b59e12    +2.2          0          +19.8 (SS)   0         0          65,219     10-sram-clock-buffers
10   hdr_slice sign-off           9b59e12    +9.0          0          +10.9 (FF)   n/a       0          65,219     10-sram-clock-buffers
10   hdrcache placement           9b59e12    +66.6         0          n/a          n/a       n/a        120,835    10-sram-clock-buffers
10   hdrcache clock tree          9b59e12    -88.9         -192       -132.3 (SS)  n/a       n/a        n/a        10-sram-clock-buffers
11   hdr_slice detailed route     9c3370d    +2.2          0          +19.8 (SS)   0         0          65,219     11-band-regions
11   hdr_slice sign-off           f572fc3    +9.0          0          +10.9 (FF)   n/a       0          65,219     11-band-regions
11   hdrcache placement, fences   f572fc3 to -31.3 to      -201 to    n/a          n/a       n/a        n/a        11-band-regions
                                  20e98c6    -1,142.5      -2,748,724
11   hdrcache placement           17d4e87    +64.8         0          n/a          n/a       n/a        120,221    11-band-regions
11   hdrcache clock tree          17d4e87    -93.9         -5,633     -146.5 (SS)  n/a       n/a        n/a        11-band-regions
11   hdrcache global route        17d4e87    -521.8 (est.) -419,660   -237.0 (SS)  16 edges  n/a        151,574    11-band-regions
11   hdrcache detailed route      17d4e87    n/a           n/a        n/a          n/a       503,348    151,574    11-band-regions
12   hdr_slice sign-off           3ff653c    +9.0          0          +10.9 (FF)   n/a       0          65,219     12-slice-signoff
13   hdr_slice detailed route     17be417    +2.2          0          +19.8 (SS)   0         0          65,219     13-top-route-free-layers
13   hdrcache placement           17be417    -142.2        -1,862     n/a          n/a       n/a        120,280    13-top-route-free-layers
13   hdrcache clock tree          17be417    -199.9        -31,894    -147.1 (SS)  n/a       n/a        n/a        13-top-route-free-layers
13   hdrcache global route        17be417    -450.5 (est.) -227,729   -191.0 (SS)  1,128 ed. n/a        151,511    13-top-route-free-layers
13   hdrcache detailed route      17be417    n/a           n/a        n/a          n/a       1,449      151,511    13-top-route-free-layers
14   hdr_slice detailed route     9fb0f7f    +2.2          0          +19.8 (SS)   0         0          65,219     14-top-routed
14   hdr_slice sign-off           9fb0f7f    +9.0          0          +10.9 (FF)   n/a       0          65,219     14-top-routed
14   hdrcache placement           9fb0f7f    -142.2        -1,862     n/a          n/a       n/a        120,280    14-top-routed
14   hdrcache placement, port     trial      -102.2 to     -3,820 to  n/a          n/a       n/a        134,870 to 14-top-routed
     fences                                  -136.5        -1,679                                       138,220
14   hdrcache global route        9fb0f7f    -450.5 (est.) -227,729   -191.0 (SS)  1,128 ed. n/a        151,511    14-top-routed
14   hdrcache detailed route      9fb0f7f    -316.5        -120,333   -155.3 (SS)  n/a       705        151,511    14-top-routed
14   hdrcache sign-off, in groups 57e4679    -373.2        -126,600   -159.0 (SS)  n/a       not ended  151,511    14-top-routed
14   hdrcache placed, RTL fixes   8bc876e    -200.0        -3,642     n/a          n/a       n/a        n/a        14-top-routed
15   hdrcache synthesis, relays   a2f44a9    +1.2 (est.)   n/a        n/a          n/a       n/a        101,894    15-port-relays
     in the fill direction
15   hdrcache synthesis, relays   trial      -31.3 (est.)  n/a        n/a          n/a       n/a        115,134    15-port-relays
     in both directions
15   hdrcache placement, relays   trial      -130.4 to     -11,120 to n/a          n/a       n/a        n/a        15-port-relays
     and fences, three trials                -449.9        -44.1
15   hdrcache placement           cd93a44    -147.2        -147       n/a          n/a       n/a        140,327    15-port-relays
15   hdrcache clock tree          920e5d1    -179.7        -1,088     -150.5 (SS)  n/a       n/a        n/a        15-port-relays
15   hdrcache global route        920e5d1    -428.9 (est.) -133,054   -146.3 (SS)  0 edges   n/a        180,921    15-port-relays
15   hdrcache detailed route      920e5d1    -315.1        -51,684    +5.3 (FF)    n/a       16         188,493    15-port-relays
15   hdrcache sign-off, in groups 920e5d1    -324.9        -51,060    -25.1 (FF)   n/a       not run    188,493    15-port-relays
15   hdrcache placement, lane     trial      -309.3        -98,456    n/a          n/a       n/a        n/a        15-port-relays
     fences
16   hdr_slice synthesis          7b8796a    n/a           n/a        n/a          n/a       n/a        45,806     16-insert-bound-ctrl-reset
16   hdr_slice detailed route     0d04f2f    +0.6          0          +12.0 (FF)   0         0          65,734     16-insert-bound-ctrl-reset
16   hdr_slice sign-off           0d04f2f    +12.1         0          +10.3 (FF)   n/a       0          65,734     16-insert-bound-ctrl-reset
16   hdrcache synthesis           7b8796a    -69.5 (est.)  n/a        n/a          n/a       n/a        102,112    16-insert-bound-ctrl-reset
16   hdrcache placement           7b8796a    +9.4          0          n/a          n/a       n/a        139,850    16-insert-bound-ctrl-reset
16   hdrcache clock tree          08c71f6    -32.0         -135       -168.1 (SS)  n/a       n/a        153,945    16-insert-bound-ctrl-reset
16   hdrcache global route        08c71f6    -203.8 (est.) -60,663    -178.0 (SS)  794 edges n/a        180,144    16-insert-bound-ctrl-reset
16   hdrcache detailed route      4f3aa84    -259.9        -75,319    -7.7 (FF)    n/a       43         231,524    16-insert-bound-ctrl-reset
16   hdrcache sign-off, in groups 0d04f2f    -288.2        n/a        -17.8 (FF)   n/a       not run    231,524    16-insert-bound-ctrl-reset
17   hdr_slice synthesis          3be7ec9    -100.1 (est.) n/a        n/a          n/a       n/a        44,469     17-fill-progress
17   hdr_slice detailed route     3be7ec9    +2.4          0          +10.2 (FF)   0         0          63,124     17-fill-progress
17   hdr_slice sign-off           44d7df0    +14.8         0          +10.8 (FF)   n/a       0          63,124     17-fill-progress
17   hdrcache clock tree          5d11a40    -35.1         -111       -167.8 (SS)  n/a       n/a        154,581    17-fill-progress
17   hdrcache global route        5d11a40    -293.4 (est.) -232,892   -168.9 (SS)  0 edges   n/a        182,014    17-fill-progress
17   hdrcache detailed route      5d11a40    -205.9        -87,894    +18.1 (FF)   n/a       0          198,005    17-fill-progress
18   four-state, power-up resets  a121991    n/a           n/a        n/a          n/a       n/a        n/a        18-power-up-reset
19   hdr_slice B0 ECO, trial 3    1403097    -5.6          n/a        +5.1 (FF)    n/a       0          63,176     19-slice-b0
19   hdr_slice B0 sign-off, part  1403097    +11.4         0          +5.8 (FF)    n/a       n/a        63,176     19-slice-b0
19   hdr_slice B0 ECO             caa5777    -5.0          n/a        +5.0 (FF)    n/a       0          63,175     19-slice-b0
19   hdr_slice B0 sign-off, part  caa5777    +11.8         0          +5.8 (FF)    n/a       n/a        63,175     19-slice-b0
==== ============================ ========== ============= ========== ============ ========= ========== ========== =================
