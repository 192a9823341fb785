===============================================================================
Duskwing bus plan as built
===============================================================================

The top carries seven kinds of bus between its pins, its own registers and the
five partitions. Every partition port is driven straight from a register or
feeds a register through repeaters only, and every station is a plain
register on ``clk_core``. The buses below are those of the routed top of run
P34. Their latencies were measured per slice by the latency simulation
(``make latency``) on the RTL and on the final netlists of P34.

1 Stations and latency
===============================================================================

Latencies are in ``clk_core`` cycles, counted as in the Duskwing interface,
section 3.4. The stations of each bus are listed in the following table.

============== ===== ============================ ================================== =========
Bus            Width From                         Stations (instance)                Latency
============== ===== ============================ ================================== =========
reference      33    u_reference output register  A (u_station_a), then Bk           3
                                                  (gen_station_b[k].u_station)
receive k      33    pins rxk_valid, rxk_data     Sk (gen_station_s[k].u_station)    2
cancelled k    33    u_slicek output register     Ck (gen_station_c[k].u_station)    1
residual k     33    Ck                           gen_monitor[k].u_residual_station  2
configuration  343   register file (clk_axi)      one register bank on clk_core      static
reset          1     core reset synchronizer      u_trunk_reset_station, then one    2
                                                  station per partition, monitor
                                                  and region
monitor result 64    monitor k                    result_station[k] beside the       1
                                                  register file
============== ===== ============================ ================================== =========

The RTL and the final netlists of P34 gave the same latencies, as did those
of P17 to P19, P22, P25 to P27 and P33. The measured latency of each path is
given per slice in the following table.

=============================================== ======== ======== ======== ========
Path                                            Slice 0  Slice 1  Slice 2  Slice 3
=============================================== ======== ======== ======== ========
reference output register to slice input        3        3        3        3
rx pin to slice receive input register          2        2        2        2
slice output register to cancel pin             1        1        1        1
slice output register to monitor input          2        2        2        2
=============================================== ======== ======== ======== ========

The reference latency is within the limit of 5 cycles and is equal by
structure, since every slice's path holds exactly station A, one B station
and the slice's own input register. B0 stands next to A, so its short hop is
padded with hold buffers and is never removed.

2 Layers and repeaters
===============================================================================

The partitions own M1 to M5 over their outlines, so the top's buses cross
them on M6 (east-west) and M7 (north-south), and run on M2 to M5 only in the
corridors and channels. M7 carries no signal inside its reserved bands. In
run P34 ``make measure`` found 2,462 of 7,385 tracks reserved and no signal
shape inside them.

``scripts/bus_report.py`` measures each bus at the partition pins of the
final database. Its figures for run P34 (equal to P33's within 1 um) are given in the
following table, with the routed wire length, its share by layer and the
repeaters (buffers and inverters, hold buffers included) between each pin
and the register at its far end.

======================== ===== ===== ========= ======== ==== ==== ==== ==== ==== ====
Bus                      Pins  Nets  Repeaters Length   M2   M3   M4   M5   M6   M7
                                               um       %    %    %    %    %    %
======================== ===== ===== ========= ======== ==== ==== ==== ==== ==== ====
cancelled 0                 33   101        68      206    8   45   33   12    0    1
cancelled 1                 33   130        97      165   19   58    6   14    0    2
cancelled 2                 33   118        85      156   16   60    8   14    0    1
cancelled 3                 33    88        55      137   12   60    3   25    0    0
configuration and status   348   963       615   12,878   12    9   19   10   36   14
receive 0                   33    74        41      179   21   68    4    6    0    0
receive 1                   33    71        38      188   28   63    2    7    0    0
receive 2                   33    66        33      197   34   57    2    7    0    0
receive 3                   33    66        33      190   21   72    3    4    0    0
reference 0                 33    66        33      159   17   71    3    9    0    0
reference 1                 33    67        34      158   18   73    3    7    0    0
reference 2                 33    66        33      156   16   72    4    8    0    0
reference 3                 33    66        33      158   16   70    4   10    0    0
reference out               33    60        27      207    4   34   41   21    0    0
reset                        5    10         5       35   42   53    1    4    0    0
scan                        45   229       204   17,528   28   29   24    5   10    4
transmit                    33   148       115      289   61   32    8    0    0    0
======================== ===== ===== ========= ======== ==== ==== ==== ==== ==== ====

The configuration bus runs the length of the die from the register file in
the east region, 40% of it on M6 over the slices, and carries most of the
repeaters. Its wire fell from 49,453 um in P25 to 12,335 um in P27 (12,878
um in P34), a change whose cause has not been traced net by net. Reference
3's wire fell from 2,382 um to 158 um, equal to the other slices' reference hops. In P25
the inverter after each QN-only station flop had stayed where the placer
first put the flop, 35 um west in the channel, so every bit ran there and
back. The flow now moves the inverter with its station.

Global route ended with 78 overflows in P34 (84 in P28 and P30, 60 in P26,
147 in P25, 882 in P19), and the detailed router left no fault. The output
of the reference partition carries 27 repeaters in P34, against 11 in P30.

3 Feedthroughs
===============================================================================

No partition has a feedthrough port. The reference broadcast and the
configuration bus run the length of the die on M6 over the partitions, with
their repeaters in the corridors and channels, and the receive and cancelled
links enter and leave the die beside their own slice, so none of them has to
cross a partition below M6.
