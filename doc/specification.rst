===========================
rother-nic reference manual
===========================

rother-nic is a radiation-tolerant readout NIC for an ECP5 LFE5U-85F (speed grade 8, CABGA756). It takes event fragments from eight front-end boards over LVDS and delivers them exactly once to an event-building farm over four gigabit RGMII ports, at 2.4 Gb/s, with every single upset masked. Payloads wait in external SRAM until the farm acknowledges them, and every outstanding transmission sits in one table of 4,096 tags. The design is written in SystemVerilog.

What is observable at the ports and registers is specified in the interface document (``doc/interface.rst``).

.. contents::
   :depth: 1
   :local:

.. include:: spec/overview.rst

.. include:: spec/formats.rst

.. include:: spec/transport.rst

.. include:: spec/units.rst

.. include:: spec/units_detail.rst

.. include:: spec/pkt.rst

.. include:: spec/buf.rst

.. include:: spec/tag_pipeline.rst

.. include:: spec/filter.rst

.. include:: spec/eth.rst

.. include:: spec/regs.rst

.. include:: spec/registers.rst

.. include:: spec/clocks_resets.rst

.. include:: spec/pins_clocks.rst

.. include:: spec/sizing.rst

.. include:: spec/protection.rst

.. include:: spec/common.rst
