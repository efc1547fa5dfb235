import unittest

from model import die as D
from model import fixed
from support import want


class RegisterTest(unittest.TestCase):
    def setUp(self):
        self.model = D.Die()

    def test_defaults(self):
        reads = [self.model.read(a) for a in (D.ID, D.CTRL, D.IRQ_LEVEL, D.ENV, D.TMAX, D.STATUS, D.ERR)]
        self.assertEqual(reads, want([fixed.ID_VALUE, 0, 1, 3, 0xFFFFFF, 0, 0]))

    def test_masks_and_avg(self):
        self.model.write(D.AVG, 7)
        self.model.write(D.BIN, 0xFFFFFFFF)
        self.model.write(D.REF_THR, 0xFFFFFFFF)
        self.assertEqual([self.model.read(a) for a in (D.AVG, D.BIN, D.REF_THR)], want([6, 0x701FF, 0x7FFF]))

    def test_unmapped(self):
        self.model.write(0x13, 0x1234)
        self.assertEqual((self.model.read(0x13), self.model.read(0x7F)), want((0, 0)))

    def test_err_write_one_to_clear(self):
        self.model.read(D.Q_LO)
        self.model.write(D.SNAP_READ, 0)
        self.model.read(D.SNAP_READ)
        self.assertEqual(self.model.read(D.ERR), want(D.ERR_EMPTY_READ | D.ERR_LD_REFUSED))
        self.model.write(D.ERR, D.ERR_EMPTY_READ)
        self.assertEqual(self.model.read(D.ERR), want(D.ERR_LD_REFUSED))

    def test_load_and_read_back(self):
        self.model.write(D.LD_CTRL, (7 << 4) | 5)
        self.model.write(D.LD_DATA, 0x12345678)
        self.model.write(D.LD_CTRL, (7 << 4) | 3)
        car2 = self.model.read(D.LD_DATA)
        self.model.write(D.LD_CTRL, (9 << 4) | 0)
        self.model.write(D.LD_DATA, 0xABCDEF)
        win = self.model.read(D.LD_DATA)
        self.assertEqual((car2, win, self.model.read(D.ERR)), want((0x12345678, 0xCDEF, 0)))

    def test_load_refused(self):
        self.model.write(D.LD_CTRL, 6)
        self.assertEqual(self.model.read(D.LD_DATA), 0)
        self.model.write(D.LD_CTRL, 1)
        self.model.bank_busy = True
        self.model.write(D.LD_DATA, 5)
        self.model.bank_busy = False
        self.assertEqual((self.model.read(D.LD_DATA), self.model.read(D.ERR)), want((0, D.ERR_LD_REFUSED)))

    def test_queue_and_irq(self):
        self.model.write(D.IRQ_EN, 1)
        self.model.write(D.IRQ_LEVEL, 2)
        self.model.queue.extend([0x0123456789ABCDEF, 7])
        irq_two = self.model.irq()
        high = self.model.read(D.Q_HI)
        low = self.model.read(D.Q_LO)
        self.assertEqual((irq_two, high, low, self.model.irq()), want((1, 0x01234567, 0x89ABCDEF, 0)))
        self.assertEqual(self.model.read(D.STATUS) & 0x1FF, want(1))

    def test_id_revision(self):
        # The low byte of ID is the revision: 0x03 for release 1.3.
        self.assertEqual((self.model.read(D.ID), self.model.read(D.ID) & 0xFF), want((0xBA7E0D03, 0x03)))

    def test_irq_en_read_back(self):
        self.model.write(D.IRQ_EN, 0xFFFFFFFF)
        all_ones = self.model.read(D.IRQ_EN)
        self.model.write(D.IRQ_EN, D.IRQ_EN_DROP_QUIET)
        self.assertEqual((all_ones, self.model.read(D.IRQ_EN)), want((0xF, 0x8)))

    def drop(self, model=None):
        """20 REF samples of 1,000 (power 122) above REF_THR = 100 with HOLDOFF = 4: events at samples 0, 5,
        10 and 15. The three whose trigger (5 samples later) falls within the 20 samples come before 256 + 5
        samples are in the buffer and are dropped; TGT stays below TGT_THR."""
        model = model or self.model
        for addr, value in ((D.ENV, 0), (D.REF_THR, 100), (D.TGT_THR, 0x7FFF), (D.HOLDOFF, 4), (D.CTRL, 1)):
            model.write(addr, value)
        model.run([(1000, 0)] * 20)

    def test_drop_quiet_0(self):
        # IRQ_EN = 0x4: ERR.DROP alone raises IRQ, and the W1C of ERR.DROP lowers it.
        self.model.write(D.IRQ_EN, 0x4)
        before = self.model.irq()
        self.drop()
        after_drop = (self.model.irq(), self.model.read(D.ERR))
        self.model.write(D.ERR, D.ERR_DROP)
        self.assertEqual((before, after_drop, self.model.irq()), want((0, (1, D.ERR_DROP), 0)))

    def test_drop_quiet_1(self):
        # IRQ_EN = 0xC: ERR.DROP sets and reads 1, IRQ stays low.
        self.model.write(D.IRQ_EN, 0xC)
        self.drop()
        self.assertEqual((self.model.irq(), self.model.read(D.ERR)), want((0, D.ERR_DROP)))

    def test_drop_quiet_other_bit(self):
        # IRQ_EN = 0xC with ERR.DROP and ERR.EMPTY_READ: IRQ stays high until EMPTY_READ is cleared,
        # then falls while ERR.DROP is still set.
        self.model.write(D.IRQ_EN, 0xC)
        self.drop()
        self.model.read(D.Q_LO)
        both = (self.model.irq(), self.model.read(D.ERR))
        self.model.write(D.ERR, D.ERR_EMPTY_READ)
        self.assertEqual((both, self.model.irq(), self.model.read(D.ERR)),
                         want(((1, D.ERR_DROP | D.ERR_EMPTY_READ), 0, D.ERR_DROP)))

    def test_drop_quiet_written_while_set(self):
        # IRQ_EN[3] written while ERR.DROP is set: IRQ follows IRQ_EN, ERR.DROP stays set.
        self.drop()
        irqs = []
        for value in (0x4, 0xC, 0x4, 0x8):
            self.model.write(D.IRQ_EN, value)
            irqs.append(self.model.irq())
        self.assertEqual((irqs, self.model.read(D.ERR)), want(([1, 0, 1, 0], D.ERR_DROP)))

    def test_drop_quiet_counts(self):
        # DROP_QUIET changes IRQ only: DROP_REF counts and ERR.DROP sets as with IRQ_EN[3] = 0.
        counts = []
        for value in (0x4, 0xC):
            model = D.Die()
            model.write(D.IRQ_EN, value)
            self.drop(model)
            counts.append((model.read(D.DROP_REF), model.read(D.DROP_TGT), model.read(D.ERR), model.irq()))
        self.assertEqual(counts, want([(3, 0, D.ERR_DROP, 1), (3, 0, D.ERR_DROP, 0)]))


if __name__ == "__main__":
    unittest.main()
