Interface
=========

Pukeko-DCOH sits between the CXL.cache link layer of one x16 port and four device caches. This page specifies everything that can be seen at its pins and registers, so that you can verify the block from it. The internal organisation is in the specification (``spec.rst``).

Conventions
-----------

Every channel is a valid/ready link. A transfer takes place at a rising edge of the channel's clock at which both valid and ready are high. Once the sender raises valid it holds valid and every field stable until the transfer. Ready may change at any edge. A cache ID is 4 bits, a line address is 46 bits (address bits 51 to 6) and a data beat is 256 bits. A 64-byte line is two beats, beat 0 holding bytes 0 to 31. The two beats of a line are consecutive transfers on their channel, with no other line's beat between them.

Outputs of the block are driven from registers. Inputs are sampled at the rising edge of the clock that the table gives.

Clocks, resets and phase
------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk_link``
     - in
     - 1.0 GHz link clock, the reference for every other functional clock
   * - ``pclk``
     - in
     - 100 MHz APB clock, asynchronous to all others
   * - ``scan_clk``
     - in
     - 100 MHz scan shift clock
   * - ``rst_link_n``
     - in
     - master reset, active low, asynchronous input
   * - ``rst_agt0_n`` to ``rst_agt3_n``
     - in
     - reset of one agent, active low, asynchronous input
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous input
   * - ``div_sync``
     - out
     - clk_link register, high in the link cycle that ends on a common rising edge of the 500 MHz and 250 MHz clocks

The block divides clk_link by 2 and by 4 inside. Agents 0 and 1 work at 500 MHz and agents 2 and 3 at 250 MHz, on clocks whose rising edges coincide with the rising clk_link edges that the divided clocks have. The divided clocks are not brought out. The rising clk_link edge at the end of a cycle in which ``div_sync`` is high is a rising edge of both divided clocks, and the 500 MHz clock also rises two link cycles later. Your agents' clocks must be aligned to this phase (see ``integration.rst``). In this page an "agent edge" of agent N is a rising edge of that agent's clock.

Resets
~~~~~~

Each reset pin is synchronised inside the block in every domain that it reaches, for assertion as well as release. The figures below count edges after the pin changes. The first edge of the domain that synchronises the pin can be lost to metastability, which adds one cycle of that domain (one agent period for an agent reset).

- ``rst_agtN_n`` falls: agent N's H2D valids and D2H readies fall at the third agent edge, and a transfer completed at that edge is the last. The link side of the agent enters reset one link cycle later, at the 6th or 7th link edge after the pin for agents 0 and 1 and the 10th to 13th for agents 2 and 3.
- ``rst_agtN_n`` rises: the port leaves reset at the third agent edge and the link side of the agent one link cycle later. The D2H readies rise at the fifth agent edge when a valid is waiting, and otherwise when the port wakes for one (see Agent ports).
- ``rst_link_n`` falls: the link reset reaches the agent ports at the third link edge, where the clock divider restarts. Each agent port drops its valids and readies at its first agent edge from that one on, and a transfer completed at that edge is the last: the third link edge when it is an edge of the agent's clock, and otherwise the fifth on agents 0 and 1 and the seventh on agents 2 and 3. The link side of each agent enters reset one link cycle after its port. The link side enters reset one link cycle after the last of the four ports, and no earlier than the third link edge; a port already in an agent reset counts as stopped. With no agent in reset, this is the fourth link edge when the third is an edge of the 250 MHz clock, and the eighth otherwise. The link's H2D readies and D2H valids fall at that edge, and a transfer completed at it is the last at the link.
- ``rst_link_n`` rises: the link side leaves reset at the 18th link edge, and the H2D readies rise at the 19th.
- ``rst_link_n`` falls again before the 16th link edge after its rise: the link side stays in reset, its H2D readies and D2H valids stay low and no credit is returned, and the 18th and 19th edges count from the pin's last rise. A fall from the 16th edge on starts a new link reset, as above.

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it does
   * - ``rst_link_n``
     - 16 clk_link cycles
     - Resets the link side, every queue, the line buffer, the tracker, all counters and all four agent ports. H2D readies are low and D2H valids are low while it acts. The divided clocks keep running through it. When it ends, the block raises its H2D readies and returns every queue's programmed credit count (below). The configuration keeps its values unless ``presetn`` is low at the same time. A ``presetn`` that falls after ``rst_link_n`` has risen acts as ``presetn`` alone, even while the link side is still in reset.
   * - ``rst_agtN_n``
     - 8 clk_link cycles for agents 0 and 1, 16 for agents 2 and 3
     - Resets agent N's port and flushes its H2D queues, its D2H request staging and queue and its incomplete buffer lines, while the other agents and the link side keep running. The link-side credit counters are left alone: every flushed H2D entry returns its credit. H2D responses and data for the agent are accepted, discarded and credited. D2H responses and complete data lines that the block has already taken from the agent are kept and still leave on the link. Every snoop and write pull that the agent leaves open is closed by the block, as Agent reset and open transactions describes. The agent's outstanding requests become orphans (see Request tracking). Agent N's H2D valids and D2H readies are low while it acts.
   * - ``presetn``
     - 4 pclk cycles
     - Resets the APB side of the registers. An access in progress is abandoned at the APB, but its write still takes effect if the block has raised its request by the second pclk edge after ``presetn`` fell (the third when the first edge is lost to metastability), so read such a register back. The request rises at the pclk edge that ends the setup phase, or up to two pclk edges later when the access follows the previous one at once. The reset itself never changes the configuration in use, the counters or the error log.
   * - ``rst_link_n`` and ``presetn`` together
     - both low together for 16 clk_link cycles
     - Loads the configuration's reset values, as at power-up.

A reset of one agent makes that agent quiescent at its own pins and at the link, without touching the link layer's credit view. A reset asserted in mid-transfer simply ends the transfer, and what had not been handed over is flushed as above. The first access after a reset ends is accepted normally: a message presented at a link input in the first cycle in which its ready is high, or at an agent input in the first agent cycle with its ready high, is taken.

Link side
---------

All link ports belong to clk_link. The link layer abuts the west edge.

H2D request (snoop)

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``lnk_h2d_req_valid``
     - in
     - snoop valid
   * - ``lnk_h2d_req_ready``
     - out
     - high whenever the link side is out of reset
   * - ``lnk_h2d_req_cache_id[3:0]``
     - in
     - target cache ID
   * - ``lnk_h2d_req_opcode[2:0]``
     - in
     - SnpData 1, SnpInv 2, SnpCur 3; passed through
   * - ``lnk_h2d_req_address[45:0]``
     - in
     - line address
   * - ``lnk_h2d_req_uqid[11:0]``
     - in
     - host tag, returned in the response

H2D response

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``lnk_h2d_rsp_valid``, ``lnk_h2d_rsp_ready``
     - in, out
     - as for requests
   * - ``lnk_h2d_rsp_cache_id[3:0]``
     - in
     - target cache ID
   * - ``lnk_h2d_rsp_opcode[3:0]``
     - in
     - see the response table under Request tracking
   * - ``lnk_h2d_rsp_data[11:0]``
     - in
     - RspData: the granted cache state for a GO, the UQID for a write pull; passed through
   * - ``lnk_h2d_rsp_cqid[11:0]``
     - in
     - the request's command queue ID

H2D data

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``lnk_h2d_dat_valid``, ``lnk_h2d_dat_ready``
     - in, out
     - as for requests; beat 1 of a line follows beat 0 in the next cycle
   * - ``lnk_h2d_dat_cache_id[3:0]``
     - in
     - target cache ID, equal on both beats
   * - ``lnk_h2d_dat_cqid[11:0]``
     - in
     - the read's command queue ID, equal on both beats
   * - ``lnk_h2d_dat_poison``
     - in
     - poisoned beat; passed through
   * - ``lnk_h2d_dat_data[255:0]``
     - in
     - beat

H2D credit return

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``lnk_h2d_req_crd_rtn[3:0]``
     - out
     - bit N pulses for one cycle to return one request credit of agent N
   * - ``lnk_h2d_rsp_crd_rtn[3:0]``
     - out
     - the same for response credits
   * - ``lnk_h2d_dat_crd_rtn[3:0]``
     - out
     - the same for data credits, one credit a line

The link layer keeps one credit counter per agent and channel, holds it at zero while ``rst_link_n`` is low and sends a message for agent N on a channel only against one of its credits (a data line takes one credit for both beats). The block can still return credits in a link reset's onset, up to the edge at which its H2D readies fall, and the counter must not take them. In the cycles after the link reset ends, each bit pulses once a cycle until it has returned that queue's programmed count. After that a credit comes back each time the block frees the entry, whether the message went to the agent or was discarded. A snoop frees its entry when it is loaded into the agent's port or answered by the block, before the agent takes it (Snoop rate and request queue depth). The block returns at most one credit a cycle on each bit and holds the rest in a counter, so a credit is never lost. The sum of the credits held by the link layer and the credits still to be returned never exceeds the queue's programmed count.

D2H request

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``lnk_d2h_req_valid``
     - out
     - request valid
   * - ``lnk_d2h_req_ready``
     - in
     - link layer ready
   * - ``lnk_d2h_req_cache_id[3:0]``
     - out
     - the agent's cache ID from the map
   * - ``lnk_d2h_req_opcode[4:0]``
     - out
     - request opcode, see Request tracking
   * - ``lnk_d2h_req_cqid[11:0]``
     - out
     - the agent's CQID in bits 4 to 0, bits 11 to 5 zero
   * - ``lnk_d2h_req_address[45:0]``
     - out
     - line address

D2H response

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``lnk_d2h_rsp_valid``, ``lnk_d2h_rsp_ready``
     - out, in
     - as for requests
   * - ``lnk_d2h_rsp_cache_id[3:0]``
     - out
     - the agent's cache ID from the map
   * - ``lnk_d2h_rsp_opcode[4:0]``
     - out
     - snoop response opcode, passed through; RspIHitI is 5'b00100
   * - ``lnk_d2h_rsp_uqid[11:0]``
     - out
     - the snoop's UQID

D2H data

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``lnk_d2h_dat_valid``, ``lnk_d2h_dat_ready``
     - out, in
     - as for requests; the two beats of a line are consecutive transfers
   * - ``lnk_d2h_dat_cache_id[3:0]``
     - out
     - the agent's cache ID from the map
   * - ``lnk_d2h_dat_uqid[11:0]``
     - out
     - the UQID that the agent gave, equal on both beats, or the UQID of a line that the block makes after an agent reset
   * - ``lnk_d2h_dat_poison``
     - out
     - the agent's poison bit for that beat, high on both beats of a line that the block makes
   * - ``lnk_d2h_dat_data[255:0]``
     - out
     - beat

Agent ports
-----------

Each agent N (0 to 3) has the same ports with the prefix ``agtN_``. Agents 0 and 1 are on the 500 MHz clock and agents 2 and 3 on the 250 MHz clock. Agents 0 and 1 sit on the north edge, agents 2 and 3 on the south edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``agtN_h2d_req_valid``, ``agtN_h2d_req_ready``
     - out, in
     - snoop to the agent
   * - ``agtN_h2d_req_opcode[2:0]``, ``agtN_h2d_req_address[45:0]``, ``agtN_h2d_req_uqid[11:0]``
     - out
     - as received from the link
   * - ``agtN_h2d_rsp_valid``, ``agtN_h2d_rsp_ready``
     - out, in
     - response to the agent
   * - ``agtN_h2d_rsp_opcode[3:0]``, ``agtN_h2d_rsp_data[11:0]``
     - out
     - as received from the link
   * - ``agtN_h2d_rsp_cqid[4:0]``
     - out
     - the agent's CQID
   * - ``agtN_h2d_dat_valid``, ``agtN_h2d_dat_ready``
     - out, in
     - data to the agent, two consecutive transfers a line
   * - ``agtN_h2d_dat_cqid[4:0]``, ``agtN_h2d_dat_poison``, ``agtN_h2d_dat_data[255:0]``
     - out
     - as received from the link
   * - ``agtN_d2h_req_valid``, ``agtN_d2h_req_ready``
     - in, out
     - request from the agent
   * - ``agtN_d2h_req_opcode[4:0]``, ``agtN_d2h_req_cqid[4:0]``, ``agtN_d2h_req_address[45:0]``
     - in
     - request fields
   * - ``agtN_d2h_rsp_valid``, ``agtN_d2h_rsp_ready``
     - in, out
     - snoop response from the agent
   * - ``agtN_d2h_rsp_opcode[4:0]``, ``agtN_d2h_rsp_uqid[11:0]``
     - in
     - response fields
   * - ``agtN_d2h_dat_valid``, ``agtN_d2h_dat_ready``
     - in, out
     - data from the agent, two transfers a line
   * - ``agtN_d2h_dat_uqid[11:0]``, ``agtN_d2h_dat_poison``, ``agtN_d2h_dat_data[255:0]``
     - in
     - data fields; the UQID must be equal on both beats

An agent may hold any of its H2D readies low for as long as it likes. The block never drops a message that it has offered at an agent port, and the other agents keep their rates meanwhile. An agent that has been idle can find its D2H readies low for a few cycles after it raises a valid, while the block wakes its port.

APB port and registers
----------------------

The APB port is an APB3 slave on ``pclk`` with the ports ``apb_addr[11:0]``, ``apb_sel``, ``apb_enable``, ``apb_write``, ``apb_wdata[31:0]`` (inputs) and ``apb_rdata[31:0]``, ``apb_ready``, ``apb_slverr`` (outputs). Every access is carried out in the clk_link domain, so it takes wait states (``apb_ready`` low) for a few pclk cycles. An access completes with ``apb_slverr`` high and read data zero when its address is not in the table below, when it writes a read-only register, when a write is refused, or when the link side is in reset. Addresses are byte addresses of 32-bit registers. Unlisted bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x50DC0001
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - 
     - bit N: agent N quiescent; bit 8+N: agent N in reset; bit 12+N: agent N has orphans
   * - 0x010 + 4N
     - ``MAP_N``
     - RW
     - ID N, enabled
     - bits 3 to 0: agent N's cache ID; bit 8: enable. A write is refused unless agent N is quiescent.
   * - 0x020 + 4N
     - ``CREDIT_N``
     - RW
     - see text
     - bits 3 to 0: request credits (1 to ``REQ_QUEUE_DEPTH``); bits 11 to 8: response credits (1 to 8); bits 22 to 16: data credits in lines (1 to 64). A write with a field out of range is refused.
   * - 0x030
     - ``WEIGHT_REQ``
     - RW
     - 0x1111
     - D2H request arbiter weights, agent N in bits 4N+3 to 4N; 0 acts as 1
   * - 0x034
     - ``WEIGHT_RSP``
     - RW
     - 0x1111
     - the same for D2H responses
   * - 0x038
     - ``WEIGHT_DAT``
     - RW
     - 0x1111
     - the same for D2H data, counted in lines
   * - 0x040
     - ``CNT_UNMAPPED``
     - RW
     - 0
     - H2D messages whose cache ID no map entry holds (link protocol errors); a write clears it
   * - 0x044 + 4N
     - ``CNT_DISABLED_N``
     - RW
     - 0
     - H2D messages dropped because agent N is disabled; a write clears it
   * - 0x054
     - ``CNT_NO_ENTRY``
     - RW
     - 0
     - H2D responses and data beats that matched no live tracker entry, and D2H requests whose CQID was still live; a write clears it
   * - 0x058
     - ``ERR_LOG``
     - RO
     - 0
     - last error: bits 31 to 28 kind (1 unmapped, 2 disabled, 3 no entry), bits 27 to 24 cache ID, bits 11 to 0 the message's CQID or UQID. A D2H request whose CQID was still live is logged as kind 3 with its agent's cache ID and its CQID.
   * - 0x060
     - ``DBG_INDEX``
     - RW
     - 0
     - bits 6 to 0: tracker entry {agent, CQID} shown by the three registers below
   * - 0x064
     - ``DBG_LO``
     - RO
     - 
     - bits 31 to 0 of the entry's stored word (bits 45 to 0 line address, 50 to 46 opcode)
   * - 0x068
     - ``DBG_HI``
     - RO
     - 
     - bits 63 to 32 of the stored word. The tracker writes bits 63 to 51 as zero, so bits 31 to 19 read 0 for an entry that a request has written.
   * - 0x06C
     - ``DBG_STATE``
     - RO
     - 
     - bit 0 live, bit 1 expects GO, bit 2 expects data, bit 3 expects a write pull, bit 4 orphan

``CREDIT_N`` resets to ``REQ_QUEUE_DEPTH`` request credits, 8 response credits and 64 data credits. The counts are used when ``rst_link_n`` next ends, so a change takes effect at the next link reset. Counters are 16 bits and stop at 0xFFFF. A counter and ``ERR_LOG`` show a message from the third link edge after its transfer at the link, and a data line's second beat one edge after its first. Agent N is quiescent when it has no live or orphan tracker entry and no open snoop or write pull, its H2D and D2H queues are empty, its port holds nothing and it holds no buffer line.

Configuration (map, credits, weights and ``DBG_INDEX``) lives in the clk_link domain and changes only by an APB write that is not refused, or by its reset values when ``rst_link_n`` and ``presetn`` are low together. A read returns the value in use. ``rst_link_n`` alone clears the counters and the error log.

Scan ports
----------

``scan_mode``, ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` serve the 16 scan chains. In functional use ``scan_mode`` and ``scan_en`` are held low. With ``scan_mode`` high every functional flip-flop, the divider and the reset synchronisers included, is clocked by ``scan_clk``, resets are held released and the memories are disabled. With ``scan_en`` high the chains shift on ``scan_clk``. With ``scan_en`` low one ``scan_clk`` edge captures, and a flip-flop behind a clock gate that synthesis inferred from a register enable loads only where that enable is 1, as in functional use.

Behaviour
---------

H2D steering
~~~~~~~~~~~~

An H2D message is steered by its cache ID. The map entry of the lowest-numbered agent that holds that ID takes it. What happens next depends on that agent:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - agent enabled and out of reset, response or data that matches a live entry
     - queued for the agent, credit returned when it leaves the queue
   * - agent enabled and out of reset, snoop
     - queued for the agent, credit returned when it leaves the queue
   * - response or data that matches an orphan entry
     - discarded, credit returned, entry updated
   * - response or data that matches no live entry
     - discarded, credit returned, ``CNT_NO_ENTRY`` counted
   * - agent in reset, snoop
     - discarded, credit returned, RspIHitI sent on D2H responses
   * - agent disabled, any message
     - discarded, credit returned, ``CNT_DISABLED_N`` counted; a snoop is also answered with RspIHitI
   * - no entry holds the cache ID
     - discarded, ``CNT_UNMAPPED`` counted; no credit is returned, since no agent's credit was spent

Software must flush an agent's cache before it disables the agent, because the block answers its snoops with RspIHitI from then on.

Ordering at an agent port
~~~~~~~~~~~~~~~~~~~~~~~~~

Messages on one channel to one agent are delivered in the order in which they were accepted at the link. A snoop is presented at the agent's request pins only after every response for that agent that was accepted at the link before it, or in the same link cycle, has been transferred at the agent's response pins on an earlier agent edge. A snoop that meets no such response is not held. Responses and data never wait for snoops, and data and responses are independent of each other.

D2H merging
~~~~~~~~~~~

Each D2H channel has one weighted round-robin arbiter over the four agents, with the grant rule below. Messages of one agent on one channel leave in the order in which the agent sent them. A request leaves only once its tracker entry is written. A data line leaves once both of its beats are in the line buffer, and its two beats go out as consecutive transfers. Responses and data never wait for requests. An agent whose D2H traffic is stalled, or whose H2D readies are held low, never lowers the rate of another.

Each agent may hold at most 32 reserved lines plus any free shared lines of the 128 in the line buffer. When an agent holds all its reserved lines and no shared line is free, its ``d2h_dat_ready`` stays low.

The arbiter grants one message (one line on the data channel) whenever its channel's egress has room, and messages leave the link in the order of their grants. The egress holds two granted messages, or two lines on the data channel, so while the link holds its ready low two messages are granted and the rest wait. An agent's request or response reaches the arbiter two link cycles after its transfer at the agent's pins, or three when the agent's D2H queue clock has to be woken first. A data line reaches it four link cycles after the transfer of its second beat, and two link cycles later for each older beat of another agent that is ahead of it in the buffer's write schedule. A request that reuses the CQID of an open write pull waits in the port until that pull's line has reached the line buffer (see Agent reset and open transactions).

The arbiter keeps its last winner and that agent's run, the number of messages granted to it in a row. ``rst_link_n`` sets the last winner to agent 3 with a run of 0. Each grant follows this rule:

1. If the last winner has a message and its run is below its weight (``WEIGHT_REQ``, ``WEIGHT_RSP`` or ``WEIGHT_DAT``, where 0 acts as 1), it is granted again and its run grows by 1.
2. Otherwise the grant goes to the first agent with a message in the order after the last winner, in which the last winner itself comes last (after agent 1: agents 2, 3, 0 and 1). That agent becomes the last winner with a run of 1.

Only the agents that have a message at the grant take part. An agent that joins while another holds the grant therefore waits until that run ends, and an agent that had nothing at a grant is passed over and keeps no turn. The last winner and its run change only at a grant, so a winner that runs out of messages and has one again before another agent is granted goes on with its run. A last winner that is alone with messages after reaching its weight starts a new run. For example, with request weights of 3, 0, 2 and 1 for agents 0 to 3, agent 1 granted twice alone, and then 4, 3 and 2 requests waiting from agents 0, 2 and 3, the requests leave from agents 2, 2, 3, 0, 0, 0, 2, 3 and 0.

Request tracking
~~~~~~~~~~~~~~~~

Each agent has 32 CQIDs. A D2H request makes tracker entry {agent, CQID} live when it wins the request arbiter. The entry records what the request still expects.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - expects GO
     - expects data
     - expects write pull
   * - 1
     - RdCurr
     - no
     - yes
     - no
   * - 2
     - RdOwn
     - yes
     - yes
     - no
   * - 3
     - RdShared
     - yes
     - yes
     - no
   * - 4
     - RdAny
     - yes
     - yes
     - no
   * - 5
     - RdOwnNoData
     - yes
     - no
     - no
   * - 6
     - ItoMWr
     - yes
     - no
     - yes
   * - 7
     - WrCur
     - yes
     - no
     - yes
   * - 8
     - CLFlush
     - yes
     - no
     - no
   * - 9
     - CleanEvict
     - yes
     - no
     - yes
   * - 10
     - DirtyEvict
     - yes
     - no
     - yes
   * - 11
     - CleanEvictNoData
     - yes
     - no
     - no
   * - other
     - reserved
     - yes
     - no
     - no

.. list-table::
   :header-rows: 1

   * - response opcode
     - name
     - clears
   * - 1
     - GO
     - GO
   * - 2
     - WritePull
     - write pull
   * - 3
     - GO_WritePull
     - GO and write pull
   * - 4
     - GO_Err
     - GO, data and write pull
   * - 5
     - GO_WritePull_Drop
     - GO and write pull

An H2D response matches entry {agent, CQID} when the entry is live, CQID bits 11 to 5 are zero and the response clears at least one expectation that the entry holds. A data line matches when the entry expects data, and its second beat clears that expectation. Both beats of a matching line are forwarded. An entry stops being live when it expects nothing more, so the agent may reuse the CQID as soon as it has received the last message of the request. A D2H request whose CQID is already live is still sent, counted in ``CNT_NO_ENTRY`` and replaces the entry.

An agent reset turns every live entry of that agent into an orphan. An orphan's responses and data are matched as above but discarded, with their credits returned, and a write pull for an orphan is answered with a poisoned line (see Agent reset and open transactions). Agent N's ``d2h_req_ready`` stays low after its reset until it has no orphan left, so a reused CQID never meets a response of the old request.

Agent reset and open transactions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host gets exactly one response on ``lnk_d2h_rsp`` for every snoop that the block accepted, and exactly one data line for every line that a response or a write pull asked for, even when the agent is reset in between. UQIDs are taken to be unique among the host's open transactions.

A snoop is open at the agent from the edge at which the agent takes it until the block has taken the agent's response to it (a response with the snoop's UQID) and, when that response promises data, the promised line. A response promises a line when its opcode is RspSFwdM (5'b00111), RspIFwdM (5'b01111) or RspVFwdV (5'b10110). The promised line is a line from the same agent with the snoop's UQID. An agent may answer its snoops in any order, and may send a promised line before or after the response. The block keeps up to 8 open snoops for each agent, and counts a snoop from the link cycle that loads it into the agent's port, so the snoop presented at the pins and the one that the port holds behind it count too. An answer that promises no line counts as closed at the agent edge at which the block takes it, so it makes room for a snoop presented at that same edge. An answer that promises a line makes room at the first agent edge that comes at least two link cycles after the block took the answer and at least five after it took the line. An agent keeps taking one snoop at every agent edge as long as each snoop makes room no later than the seventh agent edge after the edge at which the agent took it, as an answer that promises no line does when the agent hands it over by that edge. From the eighth, the rate falls. The snoop's credit returns when it is loaded into the port, not when the agent takes it.

A write pull is open from the cycle in which the block passes WritePull or GO_WritePull to an entry that expects a write pull until the block has taken a line from that agent with the pull's UQID (the response's ``rsp_data``). GO_WritePull_Drop and GO_Err open no write pull. The agent must not reuse a CQID whose write pull it has not yet answered with both beats of its line. It may reuse it once it has handed over both beats. A request that does so while the line is still in the port's staging waits in the port's request staging, whose ready then falls when it is full, until the line has left the staging for the line buffer, so every open write pull keeps its own record.

A line counts as taken once both of its beats have left the port's staging for the line buffer. A line whose beats were transferred at the agent pins but were still in the staging when the reset took effect is dropped with the staging, and the host then receives a poisoned line in its place. So, for a line in flight at the reset, the host receives either the agent's line or a poisoned line with the same UQID, never both and never neither. When agent N is reset, the block closes what the agent left open:

.. list-table::
   :header-rows: 1

   * - state at the reset
     - what the host receives
   * - snoop queued, or presented and not taken
     - RspIHitI with the snoop's UQID
   * - snoop taken by the agent, neither its response nor a line for it taken
     - RspIHitI with the snoop's UQID
   * - snoop taken by the agent, a line with its UQID taken but no response
     - RspIFwdM with the snoop's UQID, and that line
   * - response transferred at the agent pins
     - that response, as the agent sent it
   * - response that promises a line transferred, the line not taken
     - that response, and a poisoned line with the snoop's UQID
   * - line taken (for a snoop or a write pull)
     - that line, as the agent sent it
   * - write pull open and its line not taken (the pull queued, at the port, or taken by the agent)
     - a poisoned line with the pull's UQID
   * - WritePull or GO_WritePull that arrives for an orphan entry
     - a poisoned line with the pull's UQID

A response transferred at the agent pins is never dropped by an agent reset, because the port's response staging is cleared only by the link reset. A poisoned line made by the block is two consecutive beats on ``lnk_d2h_dat`` with data zero, ``lnk_d2h_dat_poison`` high on both beats, the snoop's or pull's UQID and agent N's cache ID. The block's responses and lines leave in any order with the agent's other traffic. Snoops that arrive while agent N is in reset are answered by the block with RspIHitI, and snoops that arrive after the reset are presented only after every snoop queued before it has been answered. Until every open snoop and write pull of agent N from before its reset has been closed, and every poisoned line that it owes has left, agent N counts as having orphans (``STATUS`` bit 12+N) and its ``d2h_req_ready`` stays low.

Snoop latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without contention a snoop is presented at agent 0 or 1 at most 8 link cycles after it was accepted at the link, and at agent 2 or 3 at most 12, counted over every divider phase and from full idle. Each direction carries one line every two link cycles with all agents active, and still does so for the other three agents while one agent holds its H2D readies low. The testbench's sustained workload measures both.

Snoop rate and request queue depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top parameter ``REQ_QUEUE_DEPTH`` (4 to 12) sets how many snoops each agent's request queue holds. It moves the first three figures below and none of the rates.

.. list-table::
   :header-rows: 1

   * - figure
     - depth 4
     - depth 8
     - depth 12
   * - ``CREDIT_N`` after reset
     - 0x00400804
     - 0x00400808
     - 0x0040080C
   * - highest request credit count that a ``CREDIT_N`` write accepts
     - 4
     - 8
     - 12
   * - snoops that agent N absorbs while its request ready is held low, with the request credits at their reset value and no snoop open
     - 6
     - 10
     - 14
   * - snoops per link cycle taken at the pins of agent 0 or 1, when the link offers them that fast
     - 0.5
     - 0.5
     - 0.5
   * - snoops per link cycle taken at the pins of agent 2 or 3, when the link offers them that fast
     - 0.25
     - 0.25
     - 0.25
   * - snoops per link cycle accepted at the link with every agent snooped
     - 1
     - 1
     - 1

A snoop holds its queue entry, and with it one request credit, from its transfer at the link until it is loaded into the agent's port. The port's output register and the skid entry behind it then hold the snoop, and the credit goes back on ``lnk_h2d_req_crd_rtn`` at the link edge after the load (see :doc:`h2d`). The port holds at most two snoops, and loads one only while the agent has fewer than 8 open. So the request credits returned for agent N never exceed the snoops that agent N has taken, or that the block has answered or discarded, by more than 2.

When you hold agent N's request ready low, the block ends up holding its programmed request credits' worth of snoops in the queue plus what the port can still load under the open-snoop limit, however many were in flight when the ready fell. That is min(2, 8 - K) more, where K is the number of snoops that agent N has taken and not yet closed once its answers have settled: 2 with 6 or fewer open, 1 with 7 and none with 8. The link layer then has no request credit for agent N and is owed none, until the agent takes snoops again. The link layer must not take a returned request credit to mean that the agent took a snoop.

An agent takes at most one snoop at each of its agent edges, and the link carries at most one snoop per link cycle. An agent whose request ready is high, which answers its snoops within the window of Agent reset and open transactions and which the link offers snoops at least that fast, takes one snoop at every agent edge, at every depth. The four ports together can take 1.5 snoops per link cycle, so with all four agents snooped the link sets the rate at one snoop per link cycle. Every snoop's response leaves on ``lnk_d2h_rsp``, which carries one response per link cycle, so the responses keep up at that rate. While agent 0 or 1 holds its request ready low, the other three take 0.5 + 0.25 + 0.25 = 1 snoop per link cycle, exactly the link's rate, so each of them still takes one snoop at every agent edge. While agent 2 or 3 holds it low, the other three could take 1.25 and the link sets the rate again.

A rate that does not depend on the depth needs each agent's request credits to cover its credit loop: the link cycles from the agent edge at which a snoop is loaded into the port until the snoop that its returned credit pays for is loaded. At one snoop every two link cycles, 4 credits cover a loop of 8 link cycles, and at one every four link cycles they cover 16. A snoop loaded at agent edge L returns its credit at L, and when the link layer sends the next snoop so that it is accepted at L+2, that snoop is written into the queue at L+5 and loaded at L+6. The link layer can therefore accept a paid snoop as late as L+4 and agents 0 and 1 still take one snoop every two link cycles at depth 4, which leaves room for the link's own send order among the agents.

Release 1.4 missed two of these figures, and release 1.5 corrects both (rows V1 and V2 of :doc:`design_review`). At depth 4 its credit loop for agents 0 and 1 was 12 link cycles, so each took 0.333 snoops per link cycle alone, and at every depth it freed an open-snoop entry three link cycles after the answer was taken, so an agent answering 6 agent cycles late was held to 6 or 7 open snoops.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - a snoop to a line for which the agent has a read pending
     - The block compares no addresses. The snoop is forwarded under the ordering rule above, and the agent answers it in the state that it holds.
   * - a GO accepted at the link before a snoop, to the same agent
     - The GO is transferred to the agent on an earlier agent edge than the snoop.
   * - a snoop accepted at the link before a GO, to the same agent
     - The order at the agent is free.
   * - a GO and its read's data
     - The order at the agent is free.
   * - two agents on one D2H channel in the same cycle
     - The grant rule under D2H merging decides. Each agent's messages keep their own order.
   * - a D2H response and the data line that it promises
     - The order at the link is free.
   * - a map write while traffic for that agent is outstanding
     - The write is refused with ``apb_slverr``, and the map is unchanged.
   * - an accepted map write and H2D traffic
     - A message accepted at the link before the new entry is in use sees the old map. Every message accepted after ``apb_ready`` completes the write sees the new one.
   * - a CQID reused by the agent
     - Safe once the agent has received the last message of the old request, and once any orphan of it is gone (its ``d2h_req_ready`` is high). A request that reuses the CQID of a write pull whose line is still in the port's staging waits there until the line has left it.
   * - two H2D messages for one agent on different channels in one cycle
     - Each channel has its own queue. Only the snoop-after-response rule links them.
   * - an agent reset and a transfer at that agent's pins in the same agent cycle
     - The agent edge at which the valids and readies fall is the last one with a transfer (see Resets). A response transferred then is kept and sent, and a request or line beat transferred then is still in the port's staging and is flushed with it, as Agent reset and open transactions describes. After that edge nothing more is transferred.
