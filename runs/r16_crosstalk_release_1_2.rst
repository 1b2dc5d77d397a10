r16: crosstalk on release 1.2's layouts
=======================================

The first reading of crosstalk on the design. ``checks/crosstalk``, as of
commit 6bd0f09, timed release 1.2's routed partition, routed top and both
flat, in both modes, from sign-off's own SPEF of each level in the clean
build of run record r15, and flat with that build's hand-off constraints::

    checks/crosstalk --layout-tool $(PNR_EXE) --flat-sdc 'REL12/handoff/rpe_top/rpe_top.{mode}.sdc' \
        --top REL12/rpe_top_eco/final/rpe_top.v --part REL12/rpe_part/final/rpe_part.v \
        --top-spef 'REL12/signoff/rpe_top/parasitics/{corner}.spef' \
        --part-spef 'REL12/signoff/rpe_part/parasitics/{corner}.spef' ... --jobs 3

It took 396 s and failed at every level::

    CROSSTALK FAIL (levels part top flat, modes func shift)

The extraction keeps the couplings: the partition's SS file holds 465,386
``*CAP`` entries that name two nets against 178,167 to ground, with the
extractor's threshold of 0.1 fF::

    [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.
    [INFO RCX-0045] Extract 18547 nets, 178167 rsegs, 178167 caps, 232693 ccs

Timing
------

.. code-block:: text

   level mode   corner check      plain     terms     bound worst delta late (ps, net, driver)      worst delta early
   part  func   SS     setup       28.1     -26.1      -4.2 +104.4 _01981_ SDFHx1_ASAP7_75t_L        -29.6 net322 BUFx2_ASAP7_75t_R
   part  func   FF     hold        10.9       0.6       0.8 none                                    -23.4 _04649_ INVx1_ASAP7_75t_R
   top   func   SS     setup       67.5    -208.5    -127.3 +155.4 _05327_ SDFHx1_ASAP7_75t_R        -47.3 net3257 HB1xp67_ASAP7_75t_R
   top   func   SS     hold        31.7     -21.5      25.3
   top   func   FF     hold        10.5     -22.3       7.5 none                                    -21.3 net3257 HB1xp67_ASAP7_75t_R
   flat  func   SS     setup       28.1    -177.4    -134.3 +135.2 u_part1/_01981_ SDFHx1_ASAP7_75t_L -47.3 net3257 HB1xp67_ASAP7_75t_R
   flat  func   SS     hold        31.7      -9.4      25.3
   flat  func   FF     hold        10.5     -16.0       7.5 none                                    -23.4 u_part3/_04649_ INVx1_ASAP7_75t_R
   flat  shift  SS     setup      252.6      27.4     185.7 +126.5 eco_hrdata3_next OAI22x1_ASAP7_75t_R
   flat  shift  FF     hold        10.5     -18.3       2.1

Every hold at SS, TT and FF went negative at the top and flat, in both
modes, and setup at SS went negative at every level in functional mode.
The worst flat path ran from the down station into the south pair's input
register, three inverters of drive one and two through 12 to 17 fF of
trunk each::

    u_station_down.g_data.data_q[36]/QN -> _14017_ (INVx1, 15.1 fF, 206 ps) ->
    rebuffer2052 (INVx1, 11.9 fF, 197 ps) -> rebuffer2053 (INVx2, 16.9 fF, 171 ps) ->
    u_part3/input297 -> u_part3/u_ports.data[33]/D              slack -177.4 ps

By class, the worst stage delta on the worst 20 paths a side:

.. code-block:: text

   spine trunk         +131.9 net2844 (top func SS setup)
   clock                 +0.0 clknet_leaf_60__06326_ (top func SS setup)
   SRAM pin             -23.4 _04649_ (part shift FF hold)
   over a partition     -21.1 net3258 (top shift SS hold)
   channel             +138.5 _00482_ (top func SS setup)
   partition internal  +112.0 _01981_ (part shift SS setup)

``net2844``, a broadcast trunk, coupled 15.6 fF, 6.1 fF of it to the next
trunk ``net2824``. ``_00482_``, a station register's output beside the
trunks, coupled 13.7 fF, 6.4 fF of it to two trunks.

Flat hold with the top's own constraints read −22.6 ps at SS in the first
run of the check. Run record r17 shows why the flat sessions take the
hand-off constraints.

Two things in the reading were not as expected. The terms move no clock
stage: over 2,348 to 8,505 clock stages a session, no delta exceeded
0.0 ps. The largest deltas (up to 134 ps) sit instead on the launching
register's clock-to-output arc. And at the top and flat the terms read
worse than the doubled-coupling bound (−177.4 against −134.3 ps flat).
Run record r17 shows the first to carry the top's clock path into every
partition path timed flat. *Gouda-RPE signal integrity* says why the check
judges by the terms all the same.

OpenSTA's ``read_spef -coupling_reduction_factor`` changed nothing above
0 (factors of 0.5, 1, 2 and 4 all gave +34.7 ps at the partition), so the
bound reads a copy of each SS SPEF with every coupling doubled.

Glitch
------

Nets over the kit's inverter margin, the lowest of its three flavours
(232.5, 259.4 and 281.0 mV at SS, TT and FF), and the worst peak of each
class as a share of the supply:

.. code-block:: text

   level  co  listed  over   spine   reset   clock   test    sync   SRAM
   part   SS     589     1       -   25.7%   10.7%   40.2%      -   32.5%
   top    SS    2311   254   61.1%   53.0%   28.2%   42.4%    6.0%      -
   top    TT    2311   217   58.5%   50.9%   25.7%   40.6%    5.5%      -
   top    FF    2311   186   55.5%   48.4%   22.9%   38.3%    4.8%      -
   flat   SS    4648   251   61.1%   53.0%   28.1%   40.2%    6.0%   32.5%
   flat   TT    4648   207   58.4%   50.9%   25.7%   37.7%    5.5%   29.7%
   flat   FF    4648   174   55.4%   48.4%   22.9%   34.7%    4.8%   28.0%

At flat SS, 244 of the 251 were spine trunks, among them 61 return trunks
driven by a BUFx2 at the partition's output through about 20 fF, 70 to 75%
of it coupled, and broadcast trunks behind inverters of drive one and two.
The others were the reset trunk to the partitions' ``sync_rst_n`` (INVx4,
39.6 fF with 30.6 fF coupled), one more reset net, and five nets of the
test trees, which reached 40.2% of the supply in the partition. No clock,
synchronizer or SRAM net came near the threshold.

Self-test
---------

The check's self-test then ran on the build of release 1.3 (run record
r17): with every coupling of the partition's SPEF tripled in a copy, plain
setup stays at +86.6 ps and the terms read −208.7 ps, so the check fails,
and a missing SPEF stops it with exit 2::

    crosstalk: self-test: tripled couplings failed with the terms as they must (plain 86.6 ps, with the terms -208.7 ps)
    crosstalk: self-test: missing_spef stopped as it must
    crosstalk: self-test PASS

The glitch module's own self-test, a planted 20 fF coupling onto the
clock net of weakest drive in the partition, took that net from 0.4 to
364.8 mV and reported it over the threshold.
