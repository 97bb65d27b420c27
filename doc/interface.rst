Interface
=========

Madikeri-WGS is clocked by ``clk`` on the rising edge and reset by ``rst_n``, which is active low and synchronous to ``clk``. Every port below is sampled or driven on the rising edge of ``clk``. A transfer on a valid and ready pair happens in a cycle in which both are 1. A credit is a one-cycle pulse that allows one transfer.

Node identifiers
----------------

A node id is 13 bits.

======== =================================================
bits     meaning
======== =================================================
[12:11]  bank
[10:4]   key group, which is also the key row
[3:0]    lane within the group
======== =================================================

Inside a bank the node is the 11-bit value ``node[10:0]``. Bits [10:8] select one of the eight record SRAMs and bits [7:0] its word. Lane bits [3:2] select one of the four key SRAMs and bits [1:0] the 16-bit slice of its 64-bit word.

Top-level ports
---------------

====================== ===== ========= ============================================
port                   width direction function
====================== ===== ========= ============================================
``clk``                1     in        clock, 952 ps
``rst_n``              1     in        synchronous reset, active low
``scan_en``            1     in        scan shift enable, 0 in functional operation
``scan_in``            20    in        scan chain inputs
``scan_out``           20    out       scan chain outputs
``command_valid``      1     in        command word valid
``command_data``       64    in        command word
``command_ready``      1     out       the block takes a command word
``launchN_valid``      1     out       launch packet valid, cluster N (0 to 3)
``launchN_data``       128   out       launch packet
``launchN_credit``     1     in        the cluster freed one launch buffer entry
``completionN_valid``  1     in        completion valid, cluster N (0 to 3)
``completionN_data``   64    in        completion
``completionN_credit`` 1     out       the block freed one completion queue entry
``pressure``           16    in        memory pressure, 0 is none
====================== ===== ========= ============================================

Scan chains 4b to 4b+3 run through bank b, chains 16 and 17 through dispatch and chains 18 and 19 through the top logic. Until the chains are stitched every ``scan_out`` bit is driven low.

Reset and start-up
------------------

``rst_n`` must be held low for at least 16 consecutive cycles. This covers the registered reset distribution to the partitions (at most four cycles) and the link registers on both sides, so that no partition is still running while a cluster is already out of reset. A reset resets the block and both ends of every link together. A shorter reset pulse is outside the specification.

After ``rst_n`` rises every bank writes 0 to every record word and every key row. The eight record SRAMs of a bank are cleared in parallel, which takes 256 cycles. Group winners and tree registers reset to key 0. A bank raises ``ready`` when its clear is done, and the block is ready when all four banks are ready. The top holds dispatch in reset until the block is ready, so dispatch's credits to the clusters and to the top start only then.

================================ =========================================================
port                             during reset and the SRAM clear
================================ =========================================================
``command_ready``                0 from the third rising edge at which ``rst_n`` is sampled low. It rises only once the block is ready.
``launchN_valid``                0 from the fourth rising edge at which ``rst_n`` is sampled low
``completionN_credit``           0 from the fourth rising edge at which ``rst_n`` is sampled low. Once the block is ready it pulses 8 times, one pulse a cycle, one for each free completion queue entry.
``launchN_credit``               ignored. Every launch credit counter is 0 after reset.
``completionN_valid``            must be 0, since the cluster holds no credit
================================ =========================================================

Before those edges ``command_ready`` can still be 1 and a launch or a completion credit can still be passed. Such a transfer is lost with the reset, which the command processor and the clusters share. Once the block is ready the first completion credits come 263 cycles after ``rst_n`` rises, and ``command_ready`` rises 3 cycles later, 266 cycles after ``rst_n`` rises.

A cluster sends its launch credits only after it has received its first completion credit, and the block counts launch credits from then on, so no launch credit pulse is lost to the reset pipeline. Every port accepts a transfer in the first cycle that its credit or ready allows.

Command port
------------

A command is one 64-bit word. ``command_ready`` is a registered output. A word is taken in each cycle in which ``command_valid`` and ``command_ready`` are both 1. Words are carried out in the order taken. The command queue holds 8 words. A word with an unknown opcode, or a register write with target 7, is dropped at the port register and takes no queue entry.

========= ===================================================================
bits      field
========= ===================================================================
[63:60]   opcode: 1 enqueue, 2 node write, 3 register write, others are taken and ignored
========= ===================================================================

Enqueue (opcode 1) reports that records were written to a node's queue. It adds ``count`` to the node's tail and fill.

========= ============================
bits      field
========= ============================
[31:16]   count
[12:0]    node id
========= ============================

Node write (opcode 2) writes one field of a node record. Narrow fields take the low bits of ``value``.

========= ============================
bits      field
========= ============================
[59:20]   value
[19:16]   field (table below)
[12:0]    node id
========= ============================

Register write (opcode 3) writes one register.

========= ==============================================================
bits      field
========= ==============================================================
[58:56]   target: 0 to 3 bank N, 4 all banks, 5 dispatch, 6 top, 7 ignored
[55:48]   address
[15:0]    data
========= ==============================================================

A register write to a bank is forwarded with its address unchanged. A register takes the low bits of ``data`` that its width gives (a cluster limit written as 0x200 is 0). Bits that a format does not list are ignored.

The command processor must report the records of a node in slot order. An enqueue is sent only after its records are written to memory, and the records of output completions (see below) follow the same rule, so that the records that the tail covers are always written.

Node record
-----------

Each node has one 128-bit record.

====== ========= ===== ================= ======================================================
field  bits      width name              meaning
====== ========= ===== ================= ======================================================
0      [15:0]    16    head              queue index of the oldest unlaunched record
1      [31:16]   16    tail              queue index after the newest record
2      [47:32]   16    fill              records waiting
3      [55:48]   8     producer count    launches of this node in flight
4      [63:56]   8     depth             graph depth from the roots, largest at the leaves
5      [103:64]  40    base              byte address of queue slot 0
6      [119:104] 16    stride            bytes per record
\-     [127:120] 8     reserved          written 0
====== ========= ===== ================= ======================================================

Node write fields 7 to 15 are ignored. Queue indexes wrap at 65,536.

No port shows the tail. The bank keeps it up to date on every enqueue and output completion, so that the record holds both queue pointers as the requirements list them, but no key, descriptor, packet or count depends on it.

Bank registers
--------------

======== ===================== ===== ======== ============================================
address  name                  width reset    function
======== ===================== ===== ======== ============================================
0        batch limit           16    16       most records in one launch, 0 acts as 1
1        depth shift           4     2        weight of depth in the key
2        fill cap              16    255      largest fill that counts in the key
3        producer limit        8     4        most launches of one node in flight
4        pressure level 1      16    0x4000   pressure at or above it adds one to the shift
5        pressure level 2      16    0x8000   as level 1
6        pressure level 3      16    0xC000   as level 1
7 to 255 unused                                written and ignored
======== ===================== ===== ======== ============================================

A write to address 1 to 6 raises ``refresh_request`` for one cycle, because it changes the key of nodes that no event touches. A change of the bank's pressure level raises it too. Causes in adjacent cycles give a single pulse, and the request stays low during the SRAM clear.

Dispatch registers
------------------

======== ===================== ===== ======== ============================================
address  name                  width reset    function
======== ===================== ===== ======== ============================================
0        cluster enable        4     0xF      bit N enables launches to cluster N
1 to 4   cluster limit N-1     9     256      most launches in flight to cluster N-1, 0 stops launches, 257 to 511 act as 256
5 to 255 unused                                written and ignored
======== ===================== ===== ======== ============================================

Top registers
-------------

======== ===================== ===== ======== ============================================
address  name                  width reset    function
======== ===================== ===== ======== ============================================
0        bank enable           4     0xF      bit N lets bank N's winner be picked
1 to 255 unused                                written and ignored
======== ===================== ===== ======== ============================================

A bank that is disabled keeps its nodes and takes updates. Its nodes launch again once it is enabled.

Key
---

A key is 16 bits. Key 0 means that the node is not eligible. The highest key wins, and equal keys go to the lower node id, at every compare.

The pressure level is the number of pressure levels 1 to 3 that the bank's registered ``pressure`` meets or exceeds (0 to 3). The key is::

    shift = depth shift + pressure level
    key   = 0                                            if fill = 0 or producer count >= producer limit
    key   = min(65535, 1 + (depth << shift) + min(fill, fill cap))   otherwise

The sum is formed without overflow before the limit is applied. The key is rebuilt by every event that reaches the node (a register write excepted), from the record as that event leaves it, the bank registers as that event finds them, and the pressure that the bank samples at its pins two cycles after it registers the event.

Key with a pressure threshold
-----------------------------

The late change to the bank adds a pressure threshold. Below it fill dominates the key, and at or above it depth does, as in the key above. The change is made as an ECO on the signed-off bank, and all four banks take it. Everything else in this document holds for the changed design too.

======== ===================== ===== ======== ============================================
address  name                  width reset    function
======== ===================== ===== ======== ============================================
7        pressure threshold    16    0        pressure at or above it lets depth dominate the key
8 to 255 unused                                written and ignored
======== ===================== ===== ======== ============================================

The key is::

    shift = depth shift + pressure level
    key   = 0                                                    if fill = 0 or producer count >= producer limit
    key   = min(65535, 1 + (depth << shift) + min(fill, fill cap))   if pressure >= pressure threshold
    key   = min(65535, 1 + (min(fill, fill cap) << shift) + depth)   if pressure < pressure threshold

The pressure is the same registered sample that gives the pressure level. At equality depth dominates. After reset the threshold is 0, so every pressure is at or above it and the key is the one above until the threshold is written.

A write to address 7 raises ``refresh_request`` as a write to addresses 1 to 6 does. So does a change of the comparison's result, when the pressure crosses the threshold in either direction, as a change of the pressure level does. The sweep then follows the refresh rule below. An event that reaches the bank after the register write is keyed with the new threshold, and one before it with the old one.

The threshold is written with a register write (opcode 3) with target 0 to 4 and address 7. The top forwards it unchanged, so neither the top's RTL nor dispatch changes.

Producer limit of 0
-------------------

A second late change to the bank, made on top of the pressure threshold, makes a producer limit of 0 act as 255. Without it a producer limit of 0 stops every node of the bank, because every producer count is at least 0. With it a write of 0 to address 3 sets the producer limit to 255, the largest producer count, exactly as a write of 255 does. A node then stops only at 255 launches in flight.

Every other value, the reset value of 4 and the ``refresh_request`` that a write to address 3 raises are unchanged, and so is every other register and rule in this document. A pick, a completion or a key that meets the new limit sees 255 from the cycle in which a write of 255 would take effect. The change is made on the bank of the 1.15 GHz speed grade, and all four banks take it.

Bank events
-----------

The top sends a bank at most one event every second cycle.

====== ================= ===================================================================
kind   name              effect on the node
====== ================= ===================================================================
0      pick              count = min(fill, batch limit, 65536 - head). Head and fill move by count, producer count rises by 1, and a descriptor is sent. A pick that finds fill 0 or producer count at or above the limit changes only the key, and its descriptor is marked cancelled.
1      fill              tail rises by ``data[15:0]`` (wrapping) and fill by the same, saturating at 65,535
2      done              producer count falls by 1, and stays at 0
3      node write        field ``field[3:0]`` takes ``data``
4      register write    register ``field`` takes ``data[15:0]``, and no node changes
5      refresh           nothing but the key, which is rebuilt
====== ================= ===================================================================

Every pick returns a release, cancelled or not. A register write changes no node and its node field is ignored. Event kinds 6 and 7 are ignored, and so is every event before the bank is ready. A cancelled descriptor carries count 0 and the record's other fields.

A batch never crosses the queue's wrap point. The records after it keep the node eligible and go out in its next launch.

Events to one node take effect in the order in which they reach the bank, each on the record that the one before it left. This holds for events to one node, one key row, one record SRAM and one group in consecutive event slots.

Launches
--------

A pick goes from the top to the bank and its descriptor to dispatch. Dispatch takes a tag from its 256-entry free list, forms the record address, writes the launch to its in-flight table, and sends the packet to a cluster.

Launch packet, 128 bits:

========= ===== ==============================================
bits      width field
========= ===== ==============================================
[124:112] 13    node id
[111:104] 8     tag
[103:96]  8     depth
[95:80]   16    head (queue index of the first record)
[79:64]   16    stride
[63:48]   16    count
[47:0]    48    record address = base + head x stride
========= ===== ==============================================

Bits [127:125] are 0. The record address is exact, since the batch does not cross the wrap point.

A cluster is chosen round-robin, starting after the last cluster launched to (at cluster 0 for the first launch after reset), among the clusters that are enabled, hold at least one launch credit and have fewer launches in flight than their limit. A launch uses one credit. A cluster's launch buffer holds at most 255 entries, because the block counts at most 255 launch credits of a cluster that it has not used. Launches wait while no cluster qualifies, and wait while no tag is free.

A cancelled descriptor frees its queue entry and returns its pick credit without a tag or a launch.

A cluster that takes a launch from its buffer and cannot start it returns it with a return completion (kind 3, below). Dispatch then reads the launch from its in-flight table and sends the same 128-bit packet, with the same tag, to another cluster. The tag stays in flight and the node's producer count does not change, so the bank sees nothing of the return. The returning cluster's in-flight count falls by one, and the new cluster's rises by one.

The new cluster is chosen round-robin among the clusters that qualify as above, starting after the cluster that returned the launch, which comes last and takes the launch again only if no other cluster qualifies. The re-send uses one launch credit, is written to the in-flight table with its new cluster, and counts as a launch for the round-robin that follows. A returned launch goes ahead of new launches: while one waits or is parked (below), no new launch is made. If a cluster qualifies, no other returned launch waits or is parked, and no completion is queued ahead of the return, the packet is on that cluster's launch port 5 cycles after the return was on the completion port. It takes 6 cycles when the returning cluster is the only one that qualifies and does so only because its in-flight count fell. In that case a second return of the same tag that dispatch takes in the first cycle of the wait (see Completions) is read from the in-flight table in the cycle in which the launch would go, and the packet goes out one cycle later, 7 cycles after the first return. While no cluster qualifies (for example, every cluster disabled), the returned launch waits, and so do new launches.

Dispatch sends returned launches again one at a time, and the one that it is about to send is the waiting launch. A return that dispatch takes while another returned launch waits is parked, unless it is taken in the cycle in which the waiting launch is sent again, in which case it waits next. A parked return's cluster's in-flight count falls exactly as for any other return, and the launch stays in the in-flight table, marked as parked, until it is sent again. A return of a tag that is already parked is dropped with its credit returned, as a return of a free tag is. Returns are therefore taken from every completion queue whatever waits, and a cluster's in-flight count keeps falling through its own completions. While no returned launch waits and at least one is parked, dispatch searches the in-flight table. It reads one tag at a time, starting at the tag parked last and going on in tag order: the next read follows 2 cycles later, or 3 cycles later after a read of a tag that is in flight and not parked. The first parked launch that it reads becomes the waiting launch 3 cycles after its read. Each search read goes ahead of any completion that could be taken in its cycle, and no return is taken while the search goes on, so a completion queue whose oldest entry is a return waits for its end while the other queues are served (see Completions for the cycles in which a search holds dones back). A parked launch therefore waits again within 770 cycles of the cycle in which the launch before it was sent again, and if a cluster qualifies then, it is sent again in the first cycle of its wait, so its packet follows the one before it by at most that time. The order in which parked launches are sent again is free.

Completions
-----------

A cluster sends a completion only while it holds a completion credit. The block returns one credit for each completion that it takes from the cluster's queue.

Completion, 64 bits:

========= =====================================================================
bits      field
========= =====================================================================
[63:62]   kind: 1 output records, 2 launch done, 3 launch returned, 0 is dropped
[31:16]   count (output records)
[12:0]    target node id (output records)
[7:0]     tag (launch done, launch returned)
========= =====================================================================

A completion of kind 0 is dropped at the port register and takes no queue entry, so its credit can come back ahead of the credits of completions queued before it. Bits that the format does not list are ignored.

An output completion reports ``count`` records that a launch wrote to the target node's queue, and becomes a fill event for that node. A cluster reserves queue slots for its output in the order in which the target node's tail will advance, and reports its records in that slot order across all clusters and the command processor, each only after the records are written. Completions from different clusters can be taken in either order. A fill only adds to tail and fill, so once every reported record is written the order in which fills are applied does not change the result.

A done completion reads the tag's entry in the in-flight table, frees the tag and the cluster's in-flight count, and becomes a done event for the launched node. A done completion whose tag is not in flight is dropped and its credit returned. It changes nothing else.

A return completion frees the returning cluster's in-flight count and sends the launch again (see Launches). A return whose tag is not in flight is dropped and its credit returned, and changes nothing else. A cluster that returns a launch sends no done for it. A done or a return for the tag of a returned launch that still waits or is parked in dispatch is dropped and its credit returned.

Dispatch judges whether a done or a return meets a waiting returned launch in the cycle in which it takes the completion from its queue, not when it reads the in-flight table. The returned launch waits from the end of its own table read, 4 cycles after its return was on the completion port when the return met nothing queued ahead of it, up to and including the cycle in which it is sent again, which is the cycle before its packet is on a launch port. A done or a return of its tag that is taken in that time is dropped and its credit returned, even when the launch is sent before the completion's own table read. One that is taken later is a completion of the launch as sent again. A done or a return of a parked launch's tag that is taken after the return that parked it is dropped, up to the cycle in which the launch waits again, from which the rule above holds.

A completion that is on a completion port in cycle c is at the head of an empty queue in cycle c + 1, and can be taken in that cycle. Its credit is on the port 2 cycles after it is taken, and later only while the port owes more than one credit, since credits go out one a cycle. No return is taken while another return is read from the in-flight table or in the cycle after that read. No done or return is taken in the cycle after dispatch takes a return of another tag while a returned launch waits and is not sent in that cycle, whether that return is parked or dropped, because a park writes its mark into the table in the cycle after the return's read. A return of the waiting tag can be taken from the first cycle of the wait, when the round-robin comes to its queue. So, with no other completion queued, a second return of the tag that is on a completion port from the cycle of the first one up to 2 cycles before the re-sent packet is on a launch port is dropped, and one that is on a completion port later is a return of the launch as sent again. When the packet goes out 5 cycles after the first return, the second return is dropped if it comes 0 to 3 cycles after the first, and taken as a return of the launch as sent again if it comes 4 or more cycles after it.

A done or a return of a tag in flight acts for the cluster that the in-flight table names for that tag, whichever completion port it came on: that cluster's in-flight count falls, and a returned launch is sent again starting after that cluster. A cluster completes or returns only launches that it holds, so the two differ only for a completion that repeats one already sent, such as the second return above.

Completions are taken at most one a cycle, round-robin over the queues whose oldest completion can be taken, starting at queue 0 after reset. Besides the rules for returns above, a completion cannot be taken in these cycles, even while the update path has credit:

- No completion is taken in the cycle of a search read (see Launches).
- No done is taken 2 cycles after a search read of a tag in flight, nor 3 cycles after it when the read finds a parked launch.
- No done is taken 2 cycles after dispatch takes a return that it does not park, if the return's tag is in flight and is not the tag of a launch that waits or is sent again in that cycle, nor 3 cycles after it when the returned launch then waits.
- No done is taken in a cycle in which a cluster qualifies for the waiting launch and a table read or a park holds its sending back.

While a search goes on, a done can therefore be taken in at least one cycle in four, and an output in at least one cycle in two.

Where requests meet
-------------------

============================================= ========================================================================================================
case                                          outcome
============================================= ========================================================================================================
one node twice in consecutive slots           the second event sees the first's record and its key is the final one
two nodes of one key row in consecutive slots both keys are written, and the row that the group compare reads holds both
one record SRAM in consecutive slots          a write-back that meets a read waits one cycle in the write buffer, and the read takes the buffered data
one group twice in a row                      the group winner is rebuilt from the row with both keys
pick against a node write                     the order at the bank decides. A pick that finds fill 0 is cancelled
pick against a producer limit write           a pick that finds producer count at or above the new limit is cancelled
completion with a free tag                    dropped, credit returned, nothing else changes
return with a free tag                        dropped, credit returned, nothing else changes
return while no cluster qualifies             the returned launch waits, new launches wait behind it, every completion queue is served
return while another returned launch waits    taken, the cluster's in-flight count falls, and the launch is parked and sent again after the waiting one
return and a done for another tag together    the order is free. Both are carried out, each reading the in-flight table in a cycle of its own
done or return for a waiting or parked launch dropped, credit returned, the returned launch is sent as before. Judged when the completion is taken, so one taken in the
                                              cycle in which the launch is sent is dropped too
return of a launch that has been sent again   a return of the launch as sent again, for the cluster that the in-flight table names
full in-flight table                          launches wait for a tag, the descriptor queue fills and picks stop when pick credits run out
no cluster with credit                        launches wait, nothing is dropped
configuration behind a saturated bank         the configuration event reaches the bank within 20 cycles of reaching the head of the queue (see below)
refresh against other events                  refresh takes only slots that no other event wants
descriptors from several banks in one cycle   the order into dispatch is free. At most two wait in any bank's buffer
several completions in one cycle              the order is free. If none of them is a return, nothing else is queued, no completion that comes later
                                              is taken ahead of them and the update path has credit, each is taken within 16 cycles of the cycle in
                                              which they are on the ports. Each is taken within 4 cycles if, in addition, no return was taken in that
                                              cycle or the 2 before it and no returned launch waits or is parked until they are taken (see
                                              Completions)
returns close together                        a return taken while another waits is parked. New launches wait until every parked launch has been sent
                                              again, and each search takes at most the time that section Launches gives
============================================= ========================================================================================================

Event priority at a bank is: pick, then a configuration event that has waited for four event slots (8 cycles at the head of the command queue), then fill and done, then configuration, then refresh. A configuration event is a node write, a register write or an enqueue from the command port. A configuration event that has waited 16 cycles also holds off picks to its bank, and then takes the slot that is kept free for a relaunch, so that it reaches the bank within 20 cycles of reaching the head of the queue. The command queue is served in order. A write to all banks leaves the queue once the last bank has taken it, each bank in its own slot.

Enqueues from the command port and fills from completions are applied in the order of the priority above, not in the order of arrival. Each source keeps its own order. The top keeps a bank's slot free in the cycle before a pick of that bank can be due, so that a relaunch never waits for the event spacing.

Refresh. When a bank raises ``refresh_request`` the top sweeps that bank with refresh events, in slots that nothing else wants. A sweep goes through the nodes in order and wraps from 2047 to 0. It starts at the node after the last one that an earlier sweep refreshed (node 0 after reset), and ends once it has sent 2,048 refresh events since the latest request. A request during a sweep does not restart it. The sweep goes on from where it is, and only its end moves. So every node's key is rebuilt within 2,048 refresh events of each request, however often requests come. On a bank that takes no other events a refresh goes out every second cycle, and every key reflects a new pressure level at most 4,200 cycles after the change reaches the ``pressure`` port. A request that arrives before the block is ready is kept, and its sweep starts once the block is ready. A disabled bank is swept too.

Update loop and hold
--------------------

A picked node is held at the final compare until its release returns from the bank with the first bank winner that reflects its new key. The hold table has 16 entries, and no pick is made while it is full. An entry freed by a release can be used again from the next cycle. A pick needs a pick credit. Dispatch gives 16 pick credits after reset and one for each descriptor queue entry that it frees.

On an otherwise idle block two launches of one node are exactly 13 cycles apart, the 12 cycles of the update loop plus the pick cycle.

Partition ports
---------------

Node bank ``wgs_bank``.

======================== ===== ========= =========================================================
port                     width direction function
======================== ===== ========= =========================================================
``clk``, ``rst_n``       1     in        clock and registered reset from the top
``scan_en``              1     in        scan shift enable
``scan_in``              4     in        scan chain inputs
``scan_out``             4     out       scan chain outputs
``event_valid``          1     in        event valid
``event_kind``           3     in        event kind
``event_node``           11    in        node within the bank
``event_field``          8     in        node field in [3:0], or register address
``event_data``           40    in        count, field value or register value
``pressure``             16    in        memory pressure, registered at the top
``winner_valid``         1     out       ``winner_key`` is not 0
``winner_key``           16    out       highest key of the bank
``winner_node``          11    out       its node
``release_valid``        1     out       the picked node's new key is in this winner
``release_node``         11    out       the released node
``descriptor_valid``     1     out       descriptor valid
``descriptor_cancelled`` 1     out       the pick was stale and launches nothing
``descriptor_node``      11    out       picked node
``descriptor_head``      16    out       head before the pick
``descriptor_count``     16    out       records in the launch
``descriptor_base``      40    out       record base
``descriptor_stride``    16    out       record stride
``descriptor_depth``     8     out       node depth
``refresh_request``      1     out       the bank's keys must be rebuilt
``ready``                1     out       the SRAM clear is done
======================== ===== ========= =========================================================

A bank never stalls. Every input and output is registered next to its pin.

Dispatch ``wgs_dispatch``.

========================= ===== ========= =======================================================
port                      width direction function
========================= ===== ========= =======================================================
``clk``, ``rst_n``        1     in        clock and registered reset from the top
``scan_en``               1     in        scan shift enable
``scan_in``, ``scan_out`` 2     in, out   scan chains
``descriptor_*``                in        as the bank's, with a 13-bit ``descriptor_node``
``update_credit``         4     in        bit b: the top freed one entry of bank b's update queue
``config_valid``          1     in        register write
``config_address``        8     in        register address
``config_data``           16    in        register value
``launchN_credit``        1     in        from cluster N
``completionN_valid``     1     in        from cluster N
``completionN_data``      64    in        from cluster N
``pick_credit``           1     out       one descriptor queue entry was freed
``update_valid``          1     out       update valid
``update_kind``           1     out       0 fill, 1 done
``update_node``           13    out       node id
``update_count``          16    out       records added (fill), 0 for done
``launchN_valid``         1     out       to cluster N
``launchN_data``          128   out       to cluster N
``completionN_credit``    1     out       to cluster N
========================= ===== ========= =======================================================

Each of the top's four update queues holds 8 updates. Once the block is ready the top gives dispatch 8 credits for each, and one for each update that it takes from a queue. Dispatch sends an update only with a credit for its bank. The launch and completion ports pass through the top without a register.
