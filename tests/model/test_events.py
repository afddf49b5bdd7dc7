import abi_model as m
import pytest
from frames import ip4, mac

HOST = mac("02:00:00:00:0c:01")
VLAN = 0xABC
PORT = 17
KEY = m.make_key(HOST, VLAN, PORT)


@pytest.fixture
def model():
    return m.AbiModel()


def read_record(model):
    words = [model.read(m.REG_EVQ_DATA0 + 4 * word) for word in range(4)]
    return sum(word << 32 * n for n, word in enumerate(words))


def test_record_layout(model):
    address = 0x3F << 120 | 0x0123456789ABCDEF
    model.learn(KEY, 1, address, 500, m.ORIGIN_ND)
    assert model.read(m.REG_EVQ_COUNT) == 2
    record_a = read_record(model)
    assert record_a == m.EVENT_INSTALL | 1 << 4 | PORT << 8 | VLAN << 13 | HOST << 32 | 500 << 80 | 0x3F << 112
    assert model.read(m.REG_EVQ_COUNT) == 1
    assert read_record(model) == m.EVENT_INSTALL | 0x0123456789ABCDEF << 8
    assert model.read(m.REG_EVQ_COUNT) == 0
    assert read_record(model) == 0


def test_only_the_last_word_pops(model):
    model.learn(KEY, 0, 1, 500, m.ORIGIN_DHCP)
    for _ in range(3):
        assert model.read(m.REG_EVQ_DATA0) & 0xF == m.EVENT_INSTALL
    assert model.read(m.REG_EVQ_COUNT) == 2


def test_overflow(model):
    for n in range(64):
        model.learn(m.make_key(HOST + n, VLAN, PORT), 0, n, 500, m.ORIGIN_DHCP)
    assert model.read(m.REG_EVQ_COUNT) == 128
    model.learn(KEY, 0, 999, 500, m.ORIGIN_DHCP)
    assert model.read(m.REG_CNT_EVENT_LOST) == 1
    assert model.read(m.REG_EVQ_COUNT) == 128

    # One popped record is not room for a two-record event
    read_record(model)
    model.learn(KEY, 0, 1000, 500, m.ORIGIN_DHCP)
    assert model.read(m.REG_CNT_EVENT_LOST) == 1
    read_record(model)
    model.learn(KEY, 0, 1001, 500, m.ORIGIN_DHCP)
    assert model.read(m.REG_CNT_EVENT_LOST) == 0
    assert model.read(m.REG_EVQ_COUNT) == 128
    assert model.read(m.REG_BINDINGS) == 67


def test_mask(model):
    model.apb_write(m.REG_EVENT_MASK, 0x1FE & ~(1 << m.EVENT_INSTALL))
    model.learn(KEY, 0, 1, 500, m.ORIGIN_DHCP)
    model.retire(KEY, 0, 1)
    assert [event.event_type for event in model.events()] == [m.EVENT_RETIRE]
    assert model.read(m.REG_CNT_EVENT_LOST) == 0


def test_interrupt(model):
    model.learn(KEY, 0, 1, 500, m.ORIGIN_DHCP)
    assert model.irq == 0
    model.apb_write(m.REG_IRQ_ENABLE, 1)
    assert model.irq == 1
    read_record(model)
    read_record(model)
    assert model.irq == 0


def test_apb_reset_clears_the_queue(model):
    model.learn(KEY, 0, 1, 500, m.ORIGIN_DHCP)
    model.apb_write(m.REG_IRQ_ENABLE, 1)
    model.reset_apb()
    assert model.read(m.REG_EVQ_COUNT) == 0
    assert model.read(m.REG_IRQ_ENABLE) == 0
    assert model.read(m.REG_BINDINGS) == 1


def test_register_reset_values():
    expected = {
        m.REG_ID: 0x41424904, m.REG_CTRL: 0xC, m.REG_STATUS: 1, m.REG_TRUST: 0, m.REG_TICK_DIV: 1171874999,
        m.REG_SECONDS: 0, m.REG_DHCP_TIMEOUT: 8, m.REG_ND_DAD_TIME: 1, m.REG_ND_LEASE: 0xFFFFFFFF,
        m.REG_RATE_ARP: 0, m.REG_EVENT_MASK: 0x1FE, m.REG_INJECT: 0, m.REG_EVQ_COUNT: 0, m.REG_IRQ_ENABLE: 0,
        m.REG_BINDINGS: 0, m.REG_TBL_CMD: 0,
    }
    model = m.AbiModel()
    for register, value in expected.items():
        assert model.read(register) == value, hex(register)
    assert m.AbiModel(ways=3).read(m.REG_ID) == 0x41424903


def test_slave_errors(model):
    assert model.apb_read(0x006) == (0, True)
    assert model.apb_read(0x058) == (0, True)
    assert model.apb_write(0x0FC, 1) is True
    assert model.apb_write(m.REG_TRUST + 1, 1) is True
    assert model.read(m.REG_TRUST) == 0
    assert model.apb_write(m.REG_SECONDS, 5) is False
    assert model.read(m.REG_SECONDS) == 0


def test_counters_clear_on_read_and_saturate(model):
    model.counters[m.REG_CNT_DROP] = m.MASK32
    model.header(bytes(60), 30, 0)
    assert model.read(m.REG_CNT_DROP) == m.MASK32
    assert model.read(m.REG_CNT_DROP) == 0
