.. ===========================================================================
.. bus_plan.rst  Stations, routes and cycles of the spine buses
.. ===========================================================================

=============================
Cantanhede-UMQ spine bus plan
=============================

The spine of ``umq_top`` is the column between the west and east slices. Its
buses carry requests up from the south end to the eight slices and replies
back down, with one register stage (a station) between the south end and
every slice in each direction. The near station ``u_station_near`` serves
pairs 0 and 1 from a lane at the boundary of those pairs. The far station
``u_station_mid`` serves pairs 2 and 3 from two lanes. Its request, verdict,
status, enable and reset registers sit at the boundary of pairs 2 and 3, and
its reply registers and their clock gate at the boundary of pairs 1 and 2.
Every slice therefore sees a request, a verdict and a reset in the same
cycle, and its reply reaches the south end in the same cycle. The slices are
hard macros and the spine runs beside them, so no bus passes through a
slice and no slice carries a feedthrough.

This plan gives, for each bus, its stations by RTL instance name and its
hops between stations, with the route, layers, repeaters and cycles of each
hop. The stations and cycles are those of the RTL and of the
Cantanhede-UMQ spine specification, section 3. The routed top is held to
this plan by ``scripts/check_bus_plan.py`` (section 13).

1. Floorplan and zones
======================

The figures below are those of the current slice outline, which the top
takes from the slice's abstract. The lane centres are measured from the
south edge of pair 0. Each lane is 20 um wide on the spine's centre line and
reaches 100 um to either side of its centre.

===================================== ================
Dimension                             um
===================================== ================
slice outline                         195.372 x 223.83
pair pitch                            226.8
spine between the slice columns       40.18
south strip below pair 0              21.6
near station lane centre (b01)        225.7
far station reply lane centre (b12)   452.5
far station request lane centre (b23) 679.3
===================================== ================

A station's place is given as a zone, found from the slice instances as
placed. The zones are listed below.

===== ====================
Zone  Extent
===== ====================
south the spine below the middle of pair 0, and the south
      strip below pair 0
b01   the spine from the middle of pair 0 to the middle of
      pair 1, holding the near station's lane
b12   the spine from the middle of pair 1 to the middle of
      pair 2, holding the far station's reply lane
b23   the spine from the middle of pair 2 to the middle of
      pair 3, holding the far station's request lane
slice pins of the slice instances, or the instances
      themselves
port  ports of the top, on its south edge
===== ====================

2. Route rules
==============

The top routes signals on M2 to M7. Inside the spine every layer from M2 to
M7 is open, and over a slice only M6 and M7, because the slice routes on M1
to M5. A long run of a bus between two zones is planned on M4 to M7, with
its vertical runs on M5 and M7. The layout flow holds every bus net whose
pins span 40 um or more to M4-M7, and the last short way into a pin may
leave that range. The rules that the check applies are listed
below: a wire segment of at least the long-run length is a long run, no
shape below the over-a-slice layers may lie more than the pin reach inside
a slice's outline, and vias may reach the pin layer to meet cell pins.

============ ======
Rule         Value
============ ======
long run     50 um
over a slice M6 M7
pin reach    0.5 um
pin layer    M1
============ ======

The length of a hop is the Manhattan distance from the lane centre, or from
the centre of the south end (on the spine's centre line, 50 um above pair
0), to the nearest and to the farthest pin or lane that it serves. Ports sit
on the south edge, 23.76 um below pair 0, at the offsets from the spine's
centre line that the pin script sets. A hop inside one zone has no length,
and its repeaters are not planned. Lengths are estimates from the
floorplan.

Repeaters are counted on each path from a launching register, pin or port to
a capturing one, buffers and inverters alike. Their number follows from the
resistance and capacitance of the wire and from the limits that the repairs
keep. The design repair places them before routing, on one estimated wire
for every layer. A driver of slew slope k and intrinsic slew t0 into a wire
of length L, with resistance r and capacitance c per um and a load C of a
few pins (2 fF), gives a slew at the far end of about

    t0 + k (cL + C) + 2.2 rL (cL/2 + C)

and the repairs keep this at 288 ps, the libraries' 320 ps less their 10%
margin. The reach of a driver is the length at which it meets that slew.
The capacitance limits would allow longer wires and never bind. The setup
repair spaces repeaters at the delay-optimal distance sqrt(2 ti / rc), ti
being the buffer's intrinsic delay. The values below are taken at SS from
the platform's wire values and the libraries as the flow reads them.

============================================ ==========================
Quantity                                     Value
============================================ ==========================
wire before routing, every layer             32.3 ohm/um, 0.173 fF/um
M5 wire                                      19.3 ohm/um, 0.172 fF/um
M7 wire                                      12.5 ohm/um, 0.147 fF/um
slew kept by the repairs                     288 ps
slew slope, intrinsic slew of SDFHx1         14.0 ps/fF, 18 ps
slew slope, intrinsic slew of BUFx2          7.09 ps/fF, 7 ps
slew slope, intrinsic slew of BUFx4          3.59 ps/fF, 11 ps
slew slope, intrinsic slew of BUFx12f        1.28 ps/fF, 7 ps
intrinsic delay of BUFx2, BUFx4              25 ps, 34 ps
reach of SDFHx1 before routing               79 um
reach of BUFx2 before routing                125 um
reach of BUFx4 before routing, on M5, on M7  156 um, 193 um, 249 um
reach of BUFx12f on M7                       316 um
reach of BUFx2 at its 92 fF limit            520 um
delay-optimal spacing of BUFx2, BUFx4        94 um, 111 um
delay of a BUFx2 delay cell at FF            14 ps
hold margin of the repairs                   15 ps
============================================ ==========================

The fewest repeaters on a path follow from the longest reach, 316 um, so
the plan allows one per 300 um of the shortest path. The most follow from
both repairs, because the setup repair adds its buffers to those that the
design repair has already placed and removes none of them. The design
repair needs one per 125 um, the reach of BUFx2 before routing, and the
setup repair one per 100 um, from the delay-optimal spacing of 94 to
111 um, so the plan allows one per 125 um plus one per 100 um of the
longest path. To these come:

- two for the inverter after a QN output and a port buffer;
- the levels of the buffers that the repairs put on a net that reaches
  many loads: four for the 8,700 pins of ``scan_en``, from a tree with a
  fan-out of about 20, and ten for the spine reset. In release 1.1 the
  spine reset reached 672 gates (the reply and verdict queues had twelve
  entries), and the design and setup repairs reach them through chains of
  buffers along the spine, not through a balanced tree: the routed top of
  run R39 has up to ten levels of them between the reset's inverter and a
  gate, where release 1.0 had 190 gates and two levels;
- inverters that synthesis left in a hop's logic, one on CTL.1 and five in
  the APB decode on APB.1;
- the delay cells that hold needs.

A hop whose capturing clock comes later than its launching one at FF needs
delay cells. Their number is found on the placed top with the clock tree
built, before any routing, at FF with placement parasitics: the worst hold
slack s0 of a hop's capture points, with the delay of every delay cell taken
off its path, is closed to the repairs' margin by cells of 14 ps, which
takes ceil((15 - s0) / 14) of them. The hops that need any are listed below.
The figures are from the tree of runs B1 to B3.

====== ============================= ===========
Hop    Hold slack without cells, ps  Delay cells
====== ============================= ===========
REQ.1  -42.0                         5
REQ.3  -19.2                         3
WAKE.2 -11.3                         2
RSP.1  -11.8                         2
RES.4  -11.5                         2
CMT.2  13.2                          1
STS.1  -11.1                         2
STS.2  2.4                           1
CTL.1  -14.4                         3
====== ============================= ===========

3. Stations and cycles
======================

A station is a group of registers, or of pins of the slices or of the top,
that a bus passes in one cycle. Its edge is the clock edge, counted from the
edge that captures an event at ``ev_*`` (edge 0), at which the station is
loaded for an event that meets no other traffic (for the verdict bus, an
any-source receive). For a slice pin the edge is that of the slice register
behind it. A station that no event passes in a fixed number of cycles has no
edge. A hop spends the cycles between the edges of its stations. Names in
the station tables take ``*`` for any text and braces for a list or a range
of indices, and register names are matched without the suffix that
synthesis appends.

4. Request bus (REQ)
====================

The request bus takes an event from the input register to the slice port
registers. The intake decodes and stamps the event in the input register's
cycle and loads the 96 request bits (op, any_tag, src, tag, handle, len,
stamp) and one valid bit per slice into the south register. The 96 bits go
to both stations and on to all four slices of each, and each valid bit to
its own slice. An any-source receive sets all eight valid bits and takes
the same wires and cycles as any other request, so the broadcast has no bus
of its own. The bus spends 3 cycles after the capture. Its stations are
listed below.

============= ===== ==== ===== ====================
Station       Zone  Edge Count Registers or pins
============= ===== ==== ===== ====================
ev_in         port  0    73    ``ev_valid`` ``ev_data[*]``
input         south 0    146   ``u_intake.in_valid``
                               ``u_intake.u_in_bank.q[*]``
                               ``u_intake.skid_valid``
                               ``u_intake.u_skid_bank.q[*]``
count         south --   24    ``u_intake.u_count_bank.q[*]``
req_south     south 1    104   ``u_intake.req_valid[*]`` ``u_intake.u_req_bank.q[*]``
req_near      b01   2    100   ``u_station_near.req_valid[*]`` ``u_station_near.u_req_bank.q[*]``
req_far       b23   2    100   ``u_station_mid.req_valid[*]`` ``u_station_mid.u_req_bank.q[*]``
req_pins_near slice 3    388   ``u_slice_{0..3}/{req_valid,req_op[*],req_any_tag,req_src[*],req_tag[*],req_handle[*],req_len[*],req_stamp[*]}``
req_pins_far  slice 3    388   ``u_slice_{4..7}/{req_valid,req_op[*],req_any_tag,req_src[*],req_tag[*],req_handle[*],req_len[*],req_stamp[*]}``
ready         south --   1     ``u_intake.ready_reg``
ev_rdy        port  --   1     ``ev_ready``
============= ===== ==== ===== ====================

The hops of the request bus are listed below. ``ev_ready`` comes from a
register of the intake and is listed with the bus.

===== ========= ============= =========== ========= ====== ========= ============ ====== ====
Hop   From      To            Length (um) Repeaters Layers Long runs Feedthroughs Cycles Path
===== ========= ============= =========== ========= ====== ========= ============ ====== ====
REQ.1 ev_in     input         80-138      0-11      M2-M7  --        none         0      both
REQ.2 input     req_south     --          --        M2-M7  --        none         1      both
      count
REQ.3 req_south req_near      175         0-9       M2-M7  M4-M7     none         1      near
REQ.4 req_near  req_pins_near 23-244      0-7       M2-M7  M4-M7     none         1      near
REQ.5 req_south req_far       629         2-15      M2-M7  M4-M7     none         1      far
REQ.6 req_far   req_pins_far  23-244      0-7       M2-M7  M4-M7     none         1      far
REQ.7 ready     ev_rdy        80-138      0-6       M2-M7  --        none         --     --
===== ========= ============= =========== ========= ====== ========= ============ ====== ====

5. Wake (WAKE)
==============

``req_wake`` opens a slice's root clock gate one cycle ahead of its request.
It is decoded from the event that the input register is about to hold, and
for an insert also from every slice whose age flags may cause a spill, and
loaded in the same edge as the input register. It then passes the same
stations as the request, one cycle earlier, so it spends 2 cycles and
reaches the slice pin at edge 1. Its stations are listed below.

============== ===== ==== ===== ====================
Station        Zone  Edge Count Registers or pins
============== ===== ==== ===== ====================
wake_south     south 0    8     ``u_intake.req_wake[*]``
wake_near      b01   1    4     ``u_station_near.req_wake[*]``
wake_far       b23   1    4     ``u_station_mid.req_wake[*]``
wake_pins_near slice 2    4     ``u_slice_{0..3}/req_wake``
wake_pins_far  slice 2    4     ``u_slice_{4..7}/req_wake``
============== ===== ==== ===== ====================

The hops of the wake are listed below.

====== ================= ============== =========== ========= ====== ========= ============ ====== ====
Hop    From              To             Length (um) Repeaters Layers Long runs Feedthroughs Cycles Path
====== ================= ============== =========== ========= ====== ========= ============ ====== ====
WAKE.1 ev_in input count wake_south     --          --        M2-M7  --        none         0      --
       sts_south_near
       sts_south_far
WAKE.2 wake_south        wake_near      175         0-8       M2-M7  M4-M7     none         1      --
WAKE.3 wake_near         wake_pins_near 120-147     0-6       M2-M7  M4-M7     none         1      --
WAKE.4 wake_south        wake_far       629         2-15      M2-M7  M4-M7     none         1      --
WAKE.5 wake_far          wake_pins_far  120-147     0-6       M2-M7  M4-M7     none         1      --
====== ================= ============== =========== ========= ====== ========= ============ ====== ====

6. Slice walk (SLICE)
=====================

A slice samples a request in its port register and loads its reply register
8 edges later. The request is issued through the intake queue's bypass in
the next cycle, the walk reads SRC, T1, T2, T3, T4 and HDR in stages 1 to 6,
and stage 7 loads the reply register. The count is that of the
umq_slice micro-architecture, section 9, and holds for every kind but the
any-source receive with a fixed tag, which is exempt from the latency limit.
The slices are listed below.

======= ===== ==== ===== ==================
Station Zone  Edge Count Registers or pins
======= ===== ==== ===== ==================
slices  slice --   8     ``u_slice_{0..7}``
======= ===== ==== ===== ==================

The walk is internal to the slice and is listed below with its cycles only.

======= ============= ============= =========== ========= ====== ========= ============ ====== ====
Hop     From          To            Length (um) Repeaters Layers Long runs Feedthroughs Cycles Path
======= ============= ============= =========== ========= ====== ========= ============ ====== ====
SLICE.1 req_pins_near rsp_pins_near --          --        --     --        none         8      near
SLICE.2 req_pins_far  rsp_pins_far  --          --        --     --        none         8      far
======= ============= ============= =========== ========= ====== ========= ============ ====== ====

7. Reply bus (RSP)
==================

Each slice drives 82 reply wires (valid, kind, stamp, src, handle, len,
the any-source mark and the second-offer mark) to its station, which registers them and passes them
to that slice's reply queue at the south end, and the offer and stamp of an
any-source reply also to the slice's candidate queue beside it. A reply that reaches an empty queue is written
straight into its head register, so the bus spends 2 cycles. The far
station's reply lane sits at the boundary of pairs 1 and 2, so the replies of
pair 3 run the longest hop of any slice output. Each reply bit reaches the
head and the fifteen entries of its queue, and the reply queues' 7,048
registers and the candidate queues' 840 fill the south end, so the longest path of the hops into them runs to the
south end's farthest corner, 130 um beyond its centre. The stations are
listed below.

============= ===== ==== ===== ====================
Station       Zone  Edge Count Registers or pins
============= ===== ==== ===== ====================
rsp_pins_near slice 11   328   ``u_slice_{0..3}/{rsp_valid,rsp_kind[*],rsp_stamp[*],rsp_src[*],rsp_handle[*],rsp_len[*],rsp_any,rsp_second}``
rsp_pins_far  slice 11   328   ``u_slice_{4..7}/{rsp_valid,rsp_kind[*],rsp_stamp[*],rsp_src[*],rsp_handle[*],rsp_len[*],rsp_any,rsp_second}``
rsp_near      b01   12   328   ``u_station_near.rsp_valid[*]``
                               ``u_station_near.g_reply[*].u_rsp_bank.q[*]``
rsp_far       b12   12   328   ``u_station_mid.rsp_valid[*]``
                               ``u_station_mid.g_reply[*].u_rsp_bank.q[*]``
queue_near    south 13   3524  ``g_reply_queue[{0..3}].u_reply_queue.head_valid``
                               ``g_reply_queue[{0..3}].u_reply_queue.u_head_bank.q[*]``
                               ``g_reply_queue[{0..3}].u_reply_queue.g_entry[*].u_bank.q[*]``
queue_far     south 13   3524  ``g_reply_queue[{4..7}].u_reply_queue.head_valid``
                               ``g_reply_queue[{4..7}].u_reply_queue.u_head_bank.q[*]``
                               ``g_reply_queue[{4..7}].u_reply_queue.g_entry[*].u_bank.q[*]``
cand_near     south 13   420   ``u_verdict.g_candidate_queue[{0..3}].u_candidate_queue.head_valid``
                               ``u_verdict.g_candidate_queue[{0..3}].u_candidate_queue.u_head_bank.q[*]``
                               ``u_verdict.g_candidate_queue[{0..3}].u_candidate_queue.g_entry[*].u_bank.q[*]``
cand_far      south 13   420   ``u_verdict.g_candidate_queue[{4..7}].u_candidate_queue.head_valid``
                               ``u_verdict.g_candidate_queue[{4..7}].u_candidate_queue.u_head_bank.q[*]``
                               ``u_verdict.g_candidate_queue[{4..7}].u_candidate_queue.g_entry[*].u_bank.q[*]``
============= ===== ==== ===== ====================

The hops of the reply bus are listed below.

===== ============= ========== =========== ========= ====== ========= ============ ====== ====
Hop   From          To         Length (um) Repeaters Layers Long runs Feedthroughs Cycles Path
===== ============= ========== =========== ========= ====== ========= ============ ====== ====
RSP.1 rsp_pins_near rsp_near   23-244      0-9       M2-M7  M4-M7     none         1      near
RSP.2 rsp_near      queue_near 175-305     0-9       M2-M7  M4-M7     none         1      near
                    cand_near
RSP.3 rsp_pins_far  rsp_far    165-471     0-11      M2-M7  M4-M7     none         1      far
RSP.4 rsp_far       queue_far  402-532     1-13      M2-M7  M4-M7     none         1      far
                    cand_far
===== ============= ========== =========== ========= ====== ========= ============ ====== ====

8. Reduction and result (RES)
=============================

The result stage reads the heads of the order queue and of the reply
queues, takes the winner of an any-source receive from the verdict queue
or, when that queue is empty, from the reduction of the candidate queues'
heads in the same cycle, and loads the result register. The verdict queue
holds the winners of receives reduced ahead of their turn and is off the
uncontended path. The output register
follows, and ``res_valid`` is high from the edge that loads it. Both stages
sit at the south end and spend 2 cycles. Bits 60 to 52 of the result word
are zero, so their result registers are tied and carry nothing from the
queues. The stations are listed below.

======= ===== ==== ===== ====================
Station Zone  Edge Count Registers or pins
======= ===== ==== ===== ====================
order   south 1    6     ``u_order_queue.head_valid`` ``u_order_queue.u_head_bank.q[*]``
result  south 14   65    ``u_result.result_valid`` ``u_result.u_result_bank.q[*]``
output  south 15   130   ``u_result.out_valid``
                         ``u_result.u_out_bank.q[*]``
                         ``u_result.skid_valid``
                         ``u_result.u_skid_bank.q[*]``
res_out port  15   65    ``res_valid`` ``res_data[*]``
res_rdy port  --   1     ``res_ready``
out_ctl south --   2     ``u_result.out_valid`` ``u_result.skid_valid``
verdict south --   193   ``u_verdict.u_verdict_queue.head_valid``
                         ``u_verdict.u_verdict_queue.u_head_bank.q[*]``
                         ``u_verdict.u_verdict_queue.g_entry[*].u_bank.q[*]``
======= ===== ==== ===== ====================

The hops of the result path are listed below.

===== =============== ======= =========== ========= ====== ========= ============ ====== ====
Hop   From            To      Length (um) Repeaters Layers Long runs Feedthroughs Cycles Path
===== =============== ======= =========== ========= ====== ========= ============ ====== ====
RES.1 queue_near      result  --          --        M2-M7  --        none         1      both
      queue_far order
      cand_near
      cand_far
      verdict
RES.2 result          output  --          --        M2-M7  --        none         1      both
RES.3 output          res_out 80-138      0-6       M2-M7  --        none         0      both
RES.4 res_rdy         out_ctl 80-138      0-8       M2-M7  --        none         --     --
RES.5 cand_near       verdict --          --        M2-M7  --        none         --     --
      cand_far
===== =============== ======= =========== ========= ====== ========= ============ ====== ====

9. Verdict bus (CMT)
====================

A verdict (a valid bit and a commit bit per slice) is loaded into the south
register by the reduction, in the edge after the candidate queues hold all
eight offers of an any-source receive, or earlier as a cancel to a slice
that cannot win, and passes the stations to the slice port registers. It
spends 3 cycles and is not on the path of an event's result. The
any-source loop of the winning slice spends 5 edges on the spine, from its
reply register to its verdict port register: RSP station, candidate queue
head, reduction and south verdict register, and verdict station. The
stations are listed below.

============= ===== ==== ===== ====================
Station       Zone  Edge Count Registers or pins
============= ===== ==== ===== ====================
cmt_south     south 14   16    ``u_verdict.cmt_valid[*]`` ``u_verdict.u_cmt_bank.q[*]``
cmt_near      b01   15   8     ``u_station_near.cmt_valid[*]`` ``u_station_near.u_cmt_bank.q[*]``
cmt_far       b23   15   8     ``u_station_mid.cmt_valid[*]`` ``u_station_mid.u_cmt_bank.q[*]``
cmt_pins_near slice 16   8     ``u_slice_{0..3}/{cmt_valid,cmt_commit}``
cmt_pins_far  slice 16   8     ``u_slice_{4..7}/{cmt_valid,cmt_commit}``
============= ===== ==== ===== ====================

The hops of the verdict bus are listed below.

===== =============== ============= =========== ========= ====== ========= ============ ====== ====
Hop   From            To            Length (um) Repeaters Layers Long runs Feedthroughs Cycles Path
===== =============== ============= =========== ========= ====== ========= ============ ====== ====
CMT.1 cand_near       cmt_south     --          --        M2-M7  --        none         1      --
      cand_far
CMT.2 cmt_south       cmt_near      175         0-7       M2-M7  M4-M7     none         1      --
CMT.3 cmt_near        cmt_pins_near 121-146     0-6       M2-M7  M4-M7     none         1      --
CMT.4 cmt_south       cmt_far       629         2-15      M2-M7  M4-M7     none         1      --
CMT.5 cmt_far         cmt_pins_far  121-146     0-6       M2-M7  M4-M7     none         1      --
===== =============== ============= =========== ========= ====== ========= ============ ====== ====

10. Status bus (STS)
====================

Each slice reports its oldest live stamp and its count on 34 wires. The
reports of pairs 0 and 1 go straight to the south status register, and
those of pairs 2 and 3 pass the far station's status bank first, so a report
is 1 or 2 cycles old at the south end, and the age flags take one more. A
late report is never younger than the truth, so the difference is harmless.
The stations are listed below.

============== ===== ==== ===== ====================
Station        Zone  Edge Count Registers or pins
============== ===== ==== ===== ====================
sts_pins_near  slice --   136   ``u_slice_{0..3}/{sts_oldest_valid,sts_oldest_stamp[*],sts_count[*]}``
sts_pins_far   slice --   136   ``u_slice_{4..7}/{sts_oldest_valid,sts_oldest_stamp[*],sts_count[*]}``
sts_far        b23   --   136   ``u_station_mid.g_status.u_status_bank.q[*]``
sts_south_near south --   136   ``u_intake.u_status_bank.q[{0..135}]``
sts_south_far  south --   136   ``u_intake.u_status_bank.q[{136..271}]``
flags          south --   16    ``u_intake.flag_current[*]`` ``u_intake.flag_following[*]``
============== ===== ==== ===== ====================

The hops of the status bus are listed below.

===== ============== ============== =========== ========= ====== ========= ============ ====== ====
Hop   From           To             Length (um) Repeaters Layers Long runs Feedthroughs Cycles Path
===== ============== ============== =========== ========= ====== ========= ============ ====== ====
STS.1 sts_pins_near  sts_south_near 80-339      0-11      M2-M7  M4-M7     none         1      --
STS.2 sts_pins_far   sts_far        103-164     0-7       M2-M7  M4-M7     none         1      --
STS.3 sts_far        sts_south_far  629         2-15      M2-M7  M4-M7     none         1      --
STS.4 sts_south_near flags          --          --        M2-M7  --        none         1      --
      sts_south_far
      count
===== ============== ============== =========== ========= ====== ========= ============ ====== ====

11. Resets and spine control (RST, CTL)
=======================================

The slice resets leave the reset block's south register, pass a stage and a
register per slice in each station, and reach the slice's reset register,
so every slice leaves reset in the same cycle. The spine reset and the
``awake`` enable of the far status bank are single nets with a one-cycle
path from their south registers. The stations are listed below.

============== ===== ==== ===== ====================
Station        Zone  Edge Count Registers or pins
============== ===== ==== ===== ====================
rst_south      south --   1     ``u_reset.slice_reset_south``
rst_stage_near b01   --   1     ``u_station_near.reset_stage``
rst_out_near   b01   --   4     ``u_station_near.slice_reset[*]``
rst_pins_near  slice --   4     ``u_slice_{0..3}/rst``
rst_stage_far  b23   --   1     ``u_station_mid.reset_stage``
rst_out_far    b23   --   4     ``u_station_mid.slice_reset[*]``
rst_pins_far   slice --   4     ``u_slice_{4..7}/rst``
============== ===== ==== ===== ====================

============= ===== ==== ===== ====================
Station       Zone  Edge Count Registers or pins
============= ===== ==== ===== ====================
reset_src     south --   2     ``u_reset.u_sync.stage2`` ``u_reset.held``
ctl_near      b01   --   16    ``u_station_near.req_valid[*]``
                               ``u_station_near.req_wake[*]``
                               ``u_station_near.cmt_valid[*]``
                               ``u_station_near.rsp_valid[*]``
ctl_far       b23   --   12    ``u_station_mid.req_valid[*]``
                               ``u_station_mid.req_wake[*]``
                               ``u_station_mid.cmt_valid[*]``
ctl_far_reply b12   --   4     ``u_station_mid.rsp_valid[*]``
awake_south   south --   1     ``u_intake.awake``
awake_gate    b23   --   1     ``u_station_mid.g_status.u_status_bank.u_icg.u_cell``
============= ===== ==== ===== ====================

The hops of the resets and the spine control nets are listed below.

===== ============== ============== =========== ========= ====== ========= ============ ====== ====
Hop   From           To             Length (um) Repeaters Layers Long runs Feedthroughs Cycles Path
===== ============== ============== =========== ========= ====== ========= ============ ====== ====
RST.1 rst_south      rst_stage_near 175         0-6       M2-M7  M4-M7     none         1      --
RST.2 rst_stage_near rst_out_near   --          --        M2-M7  --        none         1      --
RST.3 rst_out_near   rst_pins_near  124-143     0-6       M2-M7  M4-M7     none         1      --
RST.4 rst_south      rst_stage_far  629         2-15      M2-M7  M4-M7     none         1      --
RST.5 rst_stage_far  rst_out_far    --          --        M2-M7  --        none         1      --
RST.6 rst_out_far    rst_pins_far   124-143     0-6       M2-M7  M4-M7     none         1      --
===== ============== ============== =========== ========= ====== ========= ============ ====== ====

===== =========== ============= =========== ========= ====== ========= ============ ====== ====
Hop   From        To            Length (um) Repeaters Layers Long runs Feedthroughs Cycles Path
===== =========== ============= =========== ========= ====== ========= ============ ====== ====
CTL.1 reset_src   ctl_near      175         0-20      M2-M7  M4-M7     none         1      --
CTL.2 reset_src   ctl_far_reply 402         1-21      M2-M7  M4-M7     none         1      --
CTL.3 reset_src   ctl_far       629         2-25      M2-M7  M4-M7     none         1      --
CTL.4 awake_south awake_gate    629         2-15      M2-M7  M4-M7     none         1      --
===== =========== ============= =========== ========= ====== ========= ============ ====== ====

12. Configuration, APB and scan (CFG, APB, SCAN)
================================================

The APB registers sit at the south end in the ``pclk`` domain. Only the
slice enables leave it. Each crosses to ``clk`` through a two-stage
synchronizer in its slice's station and then reaches the slice's enable
register, so the crossing hop has no cycle count. The scan inputs and
outputs of the slices and ``scan_en`` are single nets from the south edge
to the slice pins, timed in the shift mode only. ``scan_en`` also reaches
every scan flop and clock gate of the spine, so its hop allows its buffer
tree. The stations are listed below.

============= ===== ==== ===== ====================
Station       Zone  Edge Count Registers or pins
============= ===== ==== ===== ====================
enable_near   south --   4     ``u_apb.slice_enable[{0..3}]``
enable_far    south --   4     ``u_apb.slice_enable[{4..7}]``
sync1_near    b01   --   4     ``u_station_near.g_enable[*].u_enable_sync.stage1``
sync2_near    b01   --   4     ``u_station_near.g_enable[*].u_enable_sync.stage2``
cfg_pins_near slice --   4     ``u_slice_{0..3}/cfg_enable``
sync1_far     b23   --   4     ``u_station_mid.g_enable[*].u_enable_sync.stage1``
sync2_far     b23   --   4     ``u_station_mid.g_enable[*].u_enable_sync.stage2``
cfg_pins_far  slice --   4     ``u_slice_{4..7}/cfg_enable``
apb_in        port  --   47    ``apb_psel``
                               ``apb_penable``
                               ``apb_pwrite``
                               ``apb_paddr[*]``
                               ``apb_pwdata[*]``
apb_write     south --   65    ``u_apb.slice_enable[*]``
                               ``u_apb.count_load[*]``
                               ``u_apb.apb_prdata[*]``
                               ``u_apb.apb_pslverr``
apb_read      south --   34    ``u_apb.apb_prdata[*]``
                               ``u_apb.apb_pslverr``
                               ``u_apb.u_reset_sync.stage2``
apb_out       port  --   34    ``apb_prdata[*]`` ``apb_pslverr`` ``apb_pready``
============= ===== ==== ===== ====================

================== ===== ==== ===== ====================
Station            Zone  Edge Count Registers or pins
================== ===== ==== ===== ====================
scan_in_near       port  --   8     ``scan_in[{0..7}]``
scan_in_far        port  --   8     ``scan_in[{8..15}]``
scan_out_near      port  --   8     ``scan_out[{0..7}]``
scan_out_far       port  --   8     ``scan_out[{8..15}]``
scan_enable        port  --   1     ``scan_en``
scan_in_pins_near  slice --   8     ``u_slice_{0..3}/scan_in[*]``
scan_in_pins_far   slice --   8     ``u_slice_{4..7}/scan_in[*]``
scan_out_pins_near slice --   8     ``u_slice_{0..3}/scan_out[*]``
scan_out_pins_far  slice --   8     ``u_slice_{4..7}/scan_out[*]``
scan_en_pins       slice --   8     ``u_slice_{0..7}/scan_en``
================== ===== ==== ===== ====================

The hops are listed below.

===== =========== ============= =========== ========= ====== ========= ============ ====== ====
Hop   From        To            Length (um) Repeaters Layers Long runs Feedthroughs Cycles Path
===== =========== ============= =========== ========= ====== ========= ============ ====== ====
APB.1 apb_in      apb_write     144-224     0-12      M2-M7  --        none         --     --
APB.2 apb_read    apb_out       144-224     0-7       M2-M7  --        none         --     --
CFG.1 enable_near sync1_near    175         0-6       M2-M7  M4-M7     none         --     --
CFG.2 sync1_near  sync2_near    --          --        M2-M7  --        none         1      --
CFG.3 sync2_near  cfg_pins_near 123-144     0-6       M2-M7  M4-M7     none         1      --
CFG.4 enable_far  sync1_far     629         2-15      M2-M7  M4-M7     none         --     --
CFG.5 sync1_far   sync2_far     --          --        M2-M7  --        none         1      --
CFG.6 sync2_far   cfg_pins_far  123-144     0-6       M2-M7  M4-M7     none         1      --
===== =========== ============= =========== ========= ====== ========= ============ ====== ====

====== ================== ================= =========== ========= ====== ========= ============ ====== ====
Hop    From               To                Length (um) Repeaters Layers Long runs Feedthroughs Cycles Path
====== ================== ================= =========== ========= ====== ========= ============ ====== ====
SCAN.1 scan_in_near       scan_in_pins_near 178-506     0-13      M2-M7  M4-M7     none         --     --
SCAN.2 scan_in_far        scan_in_pins_far  632-960     2-20      M2-M7  M4-M7     none         --     --
SCAN.3 scan_out_pins_near scan_out_near     181-509     0-13      M2-M7  M4-M7     none         --     --
SCAN.4 scan_out_pins_far  scan_out_far      635-963     2-20      M2-M7  M4-M7     none         --     --
SCAN.5 scan_enable        scan_en_pins      177-958     0-24      M2-M7  M4-M7     none         --     --
====== ================== ================= =========== ========= ====== ========= ============ ====== ====

13. Latency and its check
=========================

The uncontended latency, from the edge that captures an event to the first
cycle with ``res_valid`` high, is the sum of the hops on an event's path. It
is the same through the near and the far station, and is listed below by
step.

============================= =========== =========== ======
Step                          Near path   Far path    Cycles
============================= =========== =========== ======
capture in the input register REQ.1       REQ.1       0
decode, stamp and steer       REQ.2       REQ.2       1
request stations              REQ.3 REQ.4 REQ.5 REQ.6 2
walk in the slice             SLICE.1     SLICE.2     8
reply stations                RSP.1 RSP.2 RSP.3 RSP.4 2
reduction and result build    RES.1       RES.1       1
output register               RES.2 RES.3 RES.2 RES.3 1
total                                                 15
============================= =========== =========== ======

The testbench's figure ``uncontended_latency_cycles`` (the largest over every
kind of event but the exempt any-source receive with a fixed tag) must
equal the total. An error event is answered by the spine in 3 cycles and
does not set the figure.

``scripts/check_bus_plan.py`` reads the tables of this document, the routed
top's DEF and Verilog netlist, the cell and slice LEF files and the sign-off
report (or the testbench's log) with the figure. For every station it checks
that the registers exist as flops (or clock gates) in the netlist and the
DEF, in the planned number, and that they are placed in the planned zone,
and it checks the slices' pairs and orientations. For every hop it checks
that every capturing register or pin is reached from the launching ones, or
is tied to a constant, that the repeaters on each path lie in the planned
range, that the hop's nets touch no other slice pin, that every wire, patch
and via is on a planned layer, that every long run is on the planned
layers, and that nothing below M6 lies over a slice. It checks that each
hop's cycles match its stations' edges, that the latency table matches the
hops, and that the total equals the testbench's figure. A missing file, an
unrouted net, a line that it cannot read and a missing figure all fail.
``make bus-plan`` runs it on the routed top with the last sign-off report.
