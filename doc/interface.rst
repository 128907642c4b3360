Gordonia-BVH interface
======================

This page gives every port and register of ``bvh_builder`` and ``bvh_engine``, the format of
every word, and the outcome wherever two requests can meet on one resource. The behaviour
behind them is in *Gordonia-BVH specification*. Bit 0 is the least significant bit. All ports
are synchronous to the rising edge of ``clk``.

Top-level ports
---------------

.. table:: bvh_builder ports

   ================== ===== ======= ============================================================
   Port               Dir   Width   Description
   ================== ===== ======= ============================================================
   ``clk``            in    1       the only clock, 1.0 GHz in mode func, 100 MHz in mode shift
   ``rst_n``          in    1       synchronous reset, active low, at least 4 cycles
   ``task_valid``     in    1       a beat is offered on ``task_data``
   ``task_ready``     out   1       the builder takes the beat at this edge
   ``task_data``      in    384     entry beat or configuration packet
   ``task_config``    in    1       the beat is a configuration packet
   ``task_last``      in    1       the beat is the last entry of a task
   ``node_valid``     out   1       a word is offered on ``node_data``
   ``node_ready``     in    1       the memory writer takes the word at this edge
   ``node_data``      out   128     node-stream word
   ``scan_en``        in    1       0 in mode func, 1 in mode shift
   ``scan_in``        in    30      scan chain inputs, six for each engine and six of the top
   ``scan_out``       out   30      scan chain outputs
   ================== ===== ======= ============================================================

A beat moves on an edge where both valid and ready are high. ``task_valid`` may fall before its
beat is taken. ``task_data``, ``task_config`` and ``task_last`` may change while their beat waits.
The beat is what the bus holds at the edge that takes it. ``task_ready`` is a register output and
does not depend on the beat that is offered. It falls in the cycle after a beat with
``task_last`` is taken. Outside reset, ``task_ready`` is low only while staging holds a task that
its load has not yet read.
``node_valid`` stays high and ``node_data`` stays stable until the word is taken. When ``rst_n``
is last sampled low at edge e, ``task_ready`` is low at edges e+1 to e+3 and high at e+4, the
first edge at which the top's logic runs. A beat offered in any cycle after e is taken there.
The presort unit and the memory writer are reset with the builder.

Task stream
-----------

Entry beat
~~~~~~~~~~

An entry beat (``task_config`` low) carries one entry of each list: the x list's entry in
``task_data[127:0]``, the y list's in ``[255:128]`` and the z list's in ``[383:256]``.

.. table:: Entry, 128 bits

   ========== ======================================
   Bits       Field
   ========== ======================================
   15:0       minimum x
   31:16      minimum y
   47:32      minimum z
   63:48      maximum x
   79:64      maximum y
   95:80      maximum z
   103:96     local ID
   127:104    primitive ID
   ========== ======================================

The bounds are unsigned and quantized to the task's box. The local IDs of a task of ``n``
entries must be a permutation of 0 to ``n-1`` in each list, and one primitive has the same local
ID, primitive ID and bounds in all three lists. A task has 1 to 256 entries and ends with the beat that
has ``task_last`` set.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

.. table:: Configuration packet in task_data

   ========== ====================== ===========
   Bits       Field                  Reset value
   ========== ====================== ===========
   7:0        leaf size              4
   15:8       traversal cost C_t     1
   23:16      intersection cost C_i  1
   63:32      node base address      0
   95:64      reference base address 0
   ========== ====================== ===========

The memory writer may keep node and reference words in one address space, where the reset bases
overlap, so send a configuration packet with separate blocks before the first task.

Other bits are ignored. A leaf size of 0 acts as 1.

Node stream
-----------

Every word carries its kind in bits 127:126, so the memory writer can frame the stream from any
word. Fields not listed are zero.

.. table:: Word kinds

   ======== ================= ===========================================================
   Kind     Word              Meaning
   ======== ================= ===========================================================
   ``00``   address           the address of the next word; later words of the group follow
   ``01``   node              one BVH node
   ``10``   reference         up to five primitive IDs of one leaf
   ``11``   end of task       the task has ended
   ======== ================= ===========================================================

.. table:: Address word

   ========== ================================================
   Bits       Field
   ========== ================================================
   31:0       word address of the group's first record
   ========== ================================================

.. table:: Node word

   ========== ====================================================================
   Bits       Field
   ========== ====================================================================
   95:0       the node's box, in the entry's bound layout
   104:96     inner node: offset of the left child from the task's node base;
              the right child is at the next offset
   112:105    leaf: offset of its first reference word from the task's reference base
   121:113    leaf: primitive count, 1 to 256; 0 for an inner node
   122        1 for a leaf
   124:123    inner node: split axis (0 x, 1 y, 2 z); 0 for a leaf
   ========== ====================================================================

.. table:: Reference word

   ========== ====================================================================
   Bits       Field
   ========== ====================================================================
   23:0       first primitive ID
   47:24      second primitive ID
   71:48      third primitive ID
   95:72      fourth primitive ID
   119:96     fifth primitive ID
   122:120    number of IDs in the word, 1 to 5
   ========== ====================================================================

.. table:: End-of-task word

   ========== ====================================================================
   Bits       Field
   ========== ====================================================================
   31:0       the task's node base address (an error task: the allocator's current one)
   63:32      the task's reference base address (an error task: the allocator's current one)
   73:64      node count (node words sent for the task)
   82:74      reference word count
   91:83      entry count, capped at 256
   92         error ``too_long``: more than 256 entries
   93         error ``bad_id``: a repeated local ID, or one not below the entry count
   95:94      engine index: the engine that received the task's load header
   ========== ====================================================================

The engine index counts from 0 (``u_engine0``) to 3 (``u_engine3``). It is sent from release
1.2.1 on, as a metal fix of the routed top in releases 1.2.1 and 1.2.3, and from release 1.3 by
the RTL. Releases 1.2 and earlier send zero in bits 95:94 of the end-of-task word. Which
engine takes a task depends on the credits, the round robin and ``node_ready``, so you can't
predict the index from the task stream. To check it, take the engine whose ``load_valid`` and
``load_header`` are high with the task's header (see the load header below). In node and
reference words, bits 95:94 belong to the box and to the fourth primitive ID.

Order on the node stream
~~~~~~~~~~~~~~~~~~~~~~~~

* Words of one group are never interleaved with words of another group.
* The groups of one task come in the order the specification gives, and its end-of-task word is
  its last group.
* Tasks run on different engines and can complete in any order. Groups of different tasks can
  interleave on group boundaries. A good task's end-of-task word names it by its node base
  address. An error task's word carries the allocator's current addresses, which the next task
  gets too, so tell it by its flags and entry count.
* Two engines that complete a group in the same cycle are served round robin. The order between
  their groups is not part of the interface.

Engine ports
------------

.. table:: bvh_engine ports

   ================== ===== ======= ============================================================
   Port               Dir   Width   Description
   ================== ===== ======= ============================================================
   ``clk``            in    1       clock
   ``rst_n``          in    1       synchronous reset from the top's second reset register
   ``load_valid``     in    1       a load beat for this engine
   ``load_header``    in    1       the beat is a header
   ``load_data``      in    384     header or entry beat
   ``done``           out   1       one-cycle pulse: out of reset, or a task's end-of-task word
                                    has been sent
   ``out_valid``      out   1       a link beat is on ``out_data``
   ``out_data``       out   32      link beat, the low 32 bits of a word first
   ``out_last``       out   1       last beat of a record group
   ``out_credit``     in    1       one buffer beat has been freed in the merge
   ``scan_en``        in    1       scan enable
   ``scan_in``        in    6       scan chain inputs
   ``scan_out``       out   6       scan chain outputs
   ================== ===== ======= ============================================================

Every engine input and output is registered next to its pin. Entry beats on the load bus have
the entry layout above. The header beat has this layout:

.. table:: Load header in load_data

   ========== ====================================================================
   Bits       Field
   ========== ====================================================================
   8:0        entry count ``n``, 1 to 256
   15:9       zero
   23:16      leaf size, clamped to at least 1
   31:24      traversal cost C_t
   39:32      intersection cost C_i
   71:40      node base address
   103:72     reference base address
   105:104    error flags (bit 104 ``too_long``, bit 105 ``bad_id``)
   ========== ====================================================================

A header with an error flag is followed by no entry beats. Otherwise exactly ``n`` entry beats
follow on the next ``n`` cycles, entry ``n-1`` first.

Registers
---------

The builder has no register that software reads or writes. The configuration registers are set
only by configuration packets.

.. table:: Configuration state in the dispatcher

   ===================== ======= =========================================================
   Register              Width   Written by
   ===================== ======= =========================================================
   leaf size             8       configuration packet; copied into a task at its first beat
   traversal cost        8       configuration packet; copied likewise
   intersection cost     8       configuration packet; copied likewise
   pending bases         65      configuration packet (valid bit and two addresses); taken
                                 by the next task's first beat
   node pointer          32      a pending base at dispatch, then advanced by ``2n - 1``
   reference pointer     32      a pending base at dispatch, then advanced by ``n``
   busy                  4       set by reset and dispatch, cleared by ``done``
   ===================== ======= =========================================================

Where requests meet
-------------------

.. table:: Outcomes

   ============================================== ==============================================
   Case                                           Outcome
   ============================================== ==============================================
   configuration packet before the first task      applies to the first task
   configuration packet inside a task              applies to the next task; the current task
                                                   keeps its values
   configuration packet while a task waits in      ``task_ready`` is low; the packet is taken
   staging                                         after the load and applies to the next task
   two packets before one task                     the later one counts
   task of more than 256 entries                   flag ``too_long``; beats after the 256th are
                                                   dropped; no tree
   repeated or out-of-range local ID               flag ``bad_id``; no tree
   two engines send done in one cycle              both busy bits clear; the next task goes to
                                                   the lower-numbered engine
   task waits while all engines are busy           ``task_ready`` stays low until an engine is
                                                   free and the load has read staging
   two engines complete groups in one cycle        round robin from the engine after the last one
                                                   served; the order is free
   ``node_ready`` low on a group boundary or       the word is held; nothing is lost or repeated;
   inside a group                                  the engines wait for credits
   reset while a group is half sent                the rest of the group is dropped; the next
                                                   word after reset is the start of a new group
   ============================================== ==============================================
