Input capture registers
=======================

Run top 36's worst setup path in sign-off starts at the south input
``s_in_tile[1]`` and ends at the arbiter's move-in shape register
(``build/signoff/insula_trf_top36/timing/func/SS/setup.rpt``)::

    0.4791 ^ u_north_station.write_data[986]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.5500    1.0291 ^ input external delay
    ...
    1.3878 v u_command_arbiter.move_in_rows[4]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
    1.4102 ^ u_command_arbiter.move_in_rows[4]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
    0.0000    1.3802   clock reconvergence pessimism
    -0.0260   slack (VIOLATED)

The input delay counts from the clock arrival of a reference register, which
the sign-off constraints choose as the register nearest the mean arrival
(``at_mean_arrival``). The earlier records read the 69 ps between the
reference's late arrival (479.1 ps) and the capture register's early arrival
(410.2 ps) as a later clock on the port register. It is not: both registers'
late arrivals are within 2 ps (479.1 ps and 477.5 ps), and the difference is
the 5% clock derate on each side, because a path from an input delay with a
reference pin gets no reconvergence credit for the tree that the two clocks
share. Every input capture register therefore loses about 70 ps of the 550 ps
south budget at SS, and the seven cells of the ``s_in_tile`` cone (the tile
number selects one of eight shape table entries) do not fit in what is left.

The shape registers have room on their other side. In the same sign-off the
paths launched by the 24 move-in and move-out shape registers have 6 to 235 ps
of setup slack, most of them 40 ps or more, and their inputs hold by 59 ps or
more at SS.

Fix
---

``flow/insula_trf/capture_skew.tcl`` runs in the repair after global
routing, after the H-tree balance and before the timing repair. It finds the
register inputs that miss setup from an input port through at least one
logic cell (a data port, whose path holds only buffers and hold cells, is
left to the repair), and puts BUFx2 stages in front of each register's clock
pin, one at a time, while the register's own outputs keep 15 ps of setup
slack after the stage and its input keeps 15 ps of hold slack at FF. Each
stage adds about 25 ps at SS and 15 ps at FF, and a register takes at most
two, which keeps the flat skew under its limit. Because the global route
estimate read the worst of these paths 34.8 ps kinder than sign-off in run
top 36 (+8.8 ps against -26.0 ps), a register takes stages until its
estimated setup slack reaches 45 ps.

The first form ran in the clock tree stage. On placement wires the worst
path read +9.9 ps there, so the step found nothing to do and was moved to
the global route stage. The second form took every input register under
45 ps as a candidate, and gave 62 stages, many of them to south data port
registers whose setup was short only because their hold cells were not yet
sized; candidates must now miss setup through a logic cell. The third form
stopped the repair that follows with EST-0104 (inconsistent parasitics
state), because the estimator's list of edited nets was still full; the
step now ends with a placement estimate before the route estimate, as the
balance does.
