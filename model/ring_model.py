MASK32 = 0xFFFFFFFF
MAX_LOG2 = 12

MODE_LAST = 0x0F
CONTROL = 0x10
INVALIDATE = 0x11
STATUS = 0x12
HIT_COUNT = 0x13
STRAY_FILL_COUNT = 0x16

KIND_WRITE = 0
KIND_REPLY = 2


def saturate_mode(data):
    width = min(data & 0xF, MAX_LOG2)
    height = min((data >> 4) & 0xF, MAX_LOG2)
    return (height << 4) | width


class Sync:
    """Two-flop synchronizer, without reset."""

    def __init__(self):
        self.stage = [0, 0]

    @property
    def out(self):
        return self.stage[1]

    def step(self, source):
        self.stage = [int(bool(source)), self.stage[0]]


class RingModel:
    """Ring node, ring registers and both sides of the crossings, flop by flop.

    The ring side includes the ring reset synchronizer, so ring_edge takes the raw
    ring_rst_n as sampled at that edge. The core side takes the synchronized core_rst.
    Every edge first evaluates from the current flop values and then updates them, and
    the other domain's flops are read as they stand, as in the RTL.
    """

    def __init__(self):
        # RING RESET SYNCHRONIZER
        self.ring_reset_stage = [0, 0]

        # NODE
        self.in_valid = 0
        self.in_first = 0
        self.in_data = 0
        self.out_valid = 0
        self.out_first = 0
        self.out_data = 0
        self.data_next = 0
        self.frame_local = 0
        self.frame_write = 0
        self.frame_address = 0

        # RING REGISTERS
        self.mode = [0] * 16
        self.control_count_enable = 1
        self.snapshot = [0] * 4

        # RING SIDE OF THE HANDSHAKES
        self.mode_dirty = 1
        self.mode_request = 0
        self.mode_slot = 0
        self.hold_slot = 0
        self.hold_mode = 0
        self.invalidate_dirty = 0
        self.invalidate_request = 0
        self.snapshot_request = 0
        self.clear_mask = 0
        self.clear_pending = 0
        self.mode_ack_sync = Sync()
        self.invalidate_ack_sync = Sync()
        self.snapshot_ack_sync = Sync()
        self.loaded_sync = Sync()

        # CORE SIDE OF THE HANDSHAKES
        self.mode_request_sync = Sync()
        self.invalidate_request_sync = Sync()
        self.snapshot_request_sync = Sync()
        self.count_enable_sync = Sync()
        self.mode_ack = 0
        self.mode_staged = 0
        self.next_slot = 0
        self.invalidate_ack = 0
        self.snapshot_ack = 0
        self.staging = [0] * 16
        self.shadow = [0] * 16
        self.modes_loaded = 0
        self.counter = [0] * 4
        self.count_hold = [0] * 4

    # CORE DOMAIN

    def _pending(self):
        mode_pending = self.mode_request_sync.out and self.mode_staged
        invalidate_pending = self.invalidate_request_sync.out and not self.invalidate_ack
        return int(mode_pending), int(invalidate_pending)

    def core_outputs(self, pipe_empty):
        mode_pending, invalidate_pending = self._pending()
        update_pending = mode_pending | invalidate_pending
        return dict(core_modes=list(self.shadow),
                    modes_loaded=self.modes_loaded,
                    update_pending=update_pending,
                    update_apply=update_pending & int(bool(pipe_empty)),
                    count_enable=self.count_enable_sync.out)

    def core_edge(self, core_rst, pipe_empty, count_hit, count_miss, count_replay, count_stray_fill):
        # An acknowledge that is high stays high through the reset until its request falls,
        # because the ring may already have taken it, and none rises.
        if core_rst:
            self.mode_ack &= self.mode_request_sync.out
            self.invalidate_ack &= self.invalidate_request_sync.out
            self.snapshot_ack &= self.snapshot_request_sync.out
            self.mode_staged = 0
            self.next_slot = 0
            self.shadow = [0] * 16
            self.modes_loaded = 0
            self.counter = [0] * 4
            self._step_core_syncs()
            return

        mode_pending, invalidate_pending = self._pending()
        apply = bool(pipe_empty) and (mode_pending or invalidate_pending)
        mode_request = self.mode_request_sync.out
        invalidate_request = self.invalidate_request_sync.out
        snapshot_request = self.snapshot_request_sync.out
        capture = snapshot_request and not self.snapshot_ack
        count_enable = self.count_enable_sync.out

        # Slots are acknowledged as they are staged, except slot 15 of a set staged in order
        # since slot 0 and since the last core reset, which is acknowledged once applied.
        mode_capture = mode_request and not self.mode_ack and not self.mode_staged
        in_order = self.hold_slot in (self.next_slot, 0)
        complete = self.hold_slot == 15 and self.next_slot == 15
        if apply and mode_pending:
            self.shadow = list(self.staging)
            self.modes_loaded = 1
        if mode_capture:
            self.staging[self.hold_slot] = self.hold_mode
            self.next_slot = (self.hold_slot + 1) & 15 if in_order else 0
        self.mode_ack = int(mode_request and (self.mode_ack or (mode_capture and not complete)
                                              or (apply and mode_pending)))
        self.mode_staged = int(mode_request and ((mode_capture and complete) or (self.mode_staged and not apply)))
        self.invalidate_ack = int(invalidate_request and (self.invalidate_ack or (apply and invalidate_pending)))

        # Counters, snapshot capture and clear
        increments = [count_hit, count_miss, count_replay, count_stray_fill]
        for k in range(4):
            cleared = capture and (self.clear_mask >> k) & 1
            if capture:
                self.count_hold[k] = 0 if cleared else self.counter[k]
            base = 0 if cleared else self.counter[k]
            self.counter[k] = (base + (increments[k] if count_enable else 0)) & MASK32
        self.snapshot_ack = int(snapshot_request)

        self._step_core_syncs()

    def _step_core_syncs(self):
        self.mode_request_sync.step(self.mode_request)
        self.invalidate_request_sync.step(self.invalidate_request)
        self.snapshot_request_sync.step(self.snapshot_request)
        self.count_enable_sync.step(self.control_count_enable)

    def counters(self):
        return dict(zip(('hit', 'miss', 'replay', 'stray_fill'), self.counter))

    # RING DOMAIN

    def ring_outputs(self):
        return self.out_valid, self.out_first, self.out_data

    def ring_reset_asserted(self):
        """Synchronized ring reset as it stands between edges.

        ring_out_valid at ring cycle j is seen by the bench only if this is 0 after edge j
        and ring_rst_n is high for edge j + 1, because the raw reset asserts asynchronously.
        """
        return int(self.ring_reset_stage[1] == 0)

    def _status(self):
        mode_busy = self.mode_dirty | self.mode_request | int(self.mode_slot != 0) | int(not self.loaded_sync.out)
        invalidate_busy = self.invalidate_dirty | self.invalidate_request
        return (mode_busy << 1) | invalidate_busy

    def _read_value(self, address):
        if address <= MODE_LAST:
            return self.mode[address]
        if address == CONTROL:
            return self.control_count_enable
        if address == STATUS:
            return self._status()
        if HIT_COUNT <= address <= STRAY_FILL_COUNT:
            return self.snapshot[address - HIT_COUNT]
        return 0

    def _written_value(self, address, data):
        if address <= MODE_LAST:
            return saturate_mode(data)
        if address == CONTROL:
            return data & 1
        if address == STATUS:
            return self._status()
        return 0

    def ring_edge(self, ring_rst_n_sampled, in_valid, in_first, in_data):
        # The raw reset clears the synchronizer before the edge, so a low sample already resets.
        ring_rst = (not ring_rst_n_sampled) or self.ring_reset_stage[1] == 0
        if ring_rst_n_sampled:
            self.ring_reset_stage = [1, self.ring_reset_stage[0]]
        else:
            self.ring_reset_stage = [0, 0]

        word_valid = self.in_valid
        word_first = self.in_first
        word = self.in_data
        self.in_valid = int(bool(in_valid))
        self.in_first = int(bool(in_first))
        self.in_data = in_data & MASK32

        if ring_rst:
            self.out_valid = 0
            self.out_first = 0
            self.out_data = 0
            self.data_next = 0
            self.mode = [0] * 16
            self.control_count_enable = 1
            self.snapshot = [0] * 4
            self.mode_dirty = 1
            self.mode_request = 0
            self.mode_slot = 0
            self.invalidate_dirty = 0
            self.invalidate_request = 0
            self.snapshot_request = 0
            self.clear_pending = 0
            self._step_ring_syncs()
            return

        # FRAME HANDLING
        header = word_valid and word_first
        data_word = word_valid and not word_first and self.data_next
        access = data_word and self.frame_local
        write = access and self.frame_write
        address = self.frame_address
        mode_write = 0
        invalidate_write = 0
        counter_clear = 0

        if header:
            kind = word >> 30
            hop = (word >> 22) & 0xFF
            if kind < KIND_REPLY and hop:
                out_data = (word & ~(0xFF << 22)) | ((hop - 1) << 22)
            elif kind < KIND_REPLY:
                out_data = (KIND_REPLY << 30) | (word & 0x3FFFFFFF)
            else:
                out_data = word
            self.out_valid, self.out_first, self.out_data = 1, 1, out_data
            self.data_next = 1
            self.frame_local = int(kind < KIND_REPLY and hop == 0)
            self.frame_write = int(kind == KIND_WRITE)
            self.frame_address = word & 0xFF
        elif data_word:
            if write:
                reply = self._written_value(address, word)
            elif access:
                reply = self._read_value(address)
            else:
                reply = word
            self.out_valid, self.out_first, self.out_data = 1, 0, reply
            self.data_next = 0
        else:
            self.out_valid, self.out_first, self.out_data = 0, 0, 0
            self.data_next = 0

        # REGISTER WRITES
        mode_before = list(self.mode)
        if write:
            if address <= MODE_LAST:
                self.mode[address] = saturate_mode(word)
                mode_write = 1
            elif address == CONTROL:
                self.control_count_enable = word & 1
            elif address == INVALIDATE:
                invalidate_write = 1
            elif HIT_COUNT <= address <= STRAY_FILL_COUNT:
                counter_clear = 1 << (address - HIT_COUNT)

        # MODE TRANSFER
        # Slots go one per handshake, 0 to 15, from the registers as they were before this
        # edge. A write during a sequence leaves the set dirty for one more full sequence.
        mode_idle = not self.mode_request and not self.mode_ack_sync.out
        mode_send = mode_idle and (self.mode_slot != 0 or self.mode_dirty or not self.loaded_sync.out)
        mode_done = self.mode_request and self.mode_ack_sync.out
        sequence_start = mode_send and self.mode_slot == 0
        if mode_send:
            self.hold_slot = self.mode_slot
            self.hold_mode = mode_before[self.mode_slot]
            self.mode_slot = (self.mode_slot + 1) & 15
        self.mode_dirty = int(bool(mode_write) or (self.mode_dirty and not sequence_start))
        self.mode_request = int(bool(mode_send) or (self.mode_request and not mode_done))

        # INVALIDATE TRANSFER
        invalidate_start = (not self.invalidate_request and not self.invalidate_ack_sync.out
                            and self.invalidate_dirty)
        invalidate_done = self.invalidate_request and self.invalidate_ack_sync.out
        self.invalidate_dirty = int(bool(invalidate_write) or (self.invalidate_dirty and not invalidate_start))
        self.invalidate_request = int(bool(invalidate_start) or (self.invalidate_request and not invalidate_done))

        # COUNTER SNAPSHOT
        # A counter cleared from the ring reads 0 until a snapshot taken after its clear
        # arrives, so a snapshot in flight during the clear is not loaded for it.
        snapshot_start = not self.snapshot_request and not self.snapshot_ack_sync.out
        snapshot_done = self.snapshot_request and self.snapshot_ack_sync.out
        clear_waiting = self.clear_pending | counter_clear
        for k in range(4):
            if (counter_clear >> k) & 1:
                self.snapshot[k] = 0
            elif snapshot_done and not (self.clear_pending >> k) & 1:
                self.snapshot[k] = self.count_hold[k]
        if snapshot_start:
            self.clear_mask = clear_waiting
            self.clear_pending = 0
        else:
            self.clear_pending = clear_waiting
        self.snapshot_request = int(bool(snapshot_start) or (self.snapshot_request and not snapshot_done))

        self._step_ring_syncs()

    def _step_ring_syncs(self):
        self.mode_ack_sync.step(self.mode_ack)
        self.invalidate_ack_sync.step(self.invalidate_ack)
        self.snapshot_ack_sync.step(self.snapshot_ack)
        self.loaded_sync.step(self.modes_loaded)
