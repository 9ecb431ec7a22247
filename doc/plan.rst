.. ===========================================================================
.. plan.rst  Specification of umq_top and umq_slice
.. ===========================================================================

===========================
Cantanhede-UMQ specification
===========================

7. Partition ports
==================

Each slice (``umq_slice``) is a hardened partition, instantiated eight times
as ``u_slice_0`` to ``u_slice_7`` with no parameter override. Slice k serves
the sources with ``src[2:0]`` = k. Every port is synchronous to ``clk``; the
slice gates its own clock behind ``umq_icg``. The ports are listed below.

================== ==== ===== ================================================
Port               Dir  Width Description
================== ==== ===== ================================================
clk                in   1     core clock, ungated
rst                in   1     synchronous reset, active high
scan_en            in   1     scan shift enable, also the gate's test enable
scan_in            in   2     scan chain inputs
scan_out           out  2     scan chain outputs
req_wake           in   1     a request follows in the next cycle
req_valid          in   1     request
req_op             in   3     0 insert, 1 receive, 2 any-source receive,
                              3 cancel, 4 spill
req_any_tag        in   1     receive with any tag
req_src            in   12    source
req_tag            in   16    tag
req_handle         in   24    handle
req_len            in   16    length, or entry and check bits (cancel)
req_stamp          in   24    insert's stamp; for a spill, the held insert's
rsp_valid          out  1     reply
rsp_kind           out  3     result kind, as in the result word
rsp_stamp          out  24    stamp of the header returned
rsp_src            out  12    source
rsp_handle         out  24    handle
rsp_len            out  16    length, or entry and check bits (stored)
cmt_valid          in   1     verdict for the held any-source candidate
cmt_commit         in   1     1 commit (remove), 0 cancel (keep)
cfg_enable         in   1     0 refuses every insert
sts_oldest_valid   out  1     the slice holds a header
sts_oldest_stamp   out  24    stamp of its oldest header
sts_count          out  9     headers held
================== ==== ===== ================================================

The slice has no back-pressure. The spine issues a request only while it
holds a credit for the slice's reply, so at most eight requests are
outstanding at a slice and its intake queue never overflows. Replies leave in
request order, one per request.

An any-source receive (op 2) is sent to all eight slices. Each replies with
its oldest matching header as a candidate (kind 2, with its stamp) or with
kind 3, and holds the candidate. Every slice then gets exactly one
``cmt_valid`` for that receive, in request order: commit for the winner,
cancel for the rest. A slice with no candidate ignores the verdict's value.
Only a committed candidate is removed.

A spill (op 4) carries the stamp S of the insert that the spine holds. The
slice removes its oldest header h only when ``(S - h) mod 2^24`` is 2^23 or
more, and replies kind 6 with that header; otherwise it replies kind 3 and
changes nothing, and the spine discards that reply.

``sts_oldest_valid`` and ``sts_oldest_stamp`` are registered and may lag the
truth, but are never younger than the oldest header the slice holds:
a header is reported before it is written and stays reported until its
removal is written.
