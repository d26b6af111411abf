FIFO Bridge Pins
================

The host is reached through a 245-style synchronous FIFO bridge with 32 data
bits, four byte enables and a 100 MHz clock (``usb_clk``) driven by the
bridge. The figures below are the bridge's assumed behaviour, as the PHY and
the testbench's bridge model both implement it.

.. list-table:: Bridge pins
   :header-rows: 1

   * - Pin
     - Dir
     - Meaning
   * - ``usb_clk``
     - in
     - 100 MHz bridge clock, on a primary clock pin
   * - ``usb_data[31:0]``
     - inout
     - data
   * - ``usb_be[3:0]``
     - inout
     - byte enables, all four set on every word of this link
   * - ``usb_rxf_n``
     - in
     - low when the bridge holds a word for the FPGA
   * - ``usb_txe_n``
     - in
     - low when the bridge can take a word from the FPGA
   * - ``usb_rd_n``, ``usb_oe_n``
     - out
     - read strobe and bus turnaround
   * - ``usb_wr_n``
     - out
     - write strobe
   * - ``usb_reset_n``
     - out
     - bridge reset, held high after configuration
   * - ``usb_wakeup_n``, ``usb_gpio[1:0]``
     - inout
     - unused, driven high by pull-ups

Every signal is sampled and driven on the rising edge of ``usb_clk``.

Reading
-------

A word moves from the bridge to the FPGA on a rising edge at which
``usb_oe_n``, ``usb_rd_n`` and ``usb_rxf_n`` are all low. The bridge drives
``usb_data`` and ``usb_be`` from the first edge at which it sees
``usb_oe_n`` low, and presents the next word after every transfer. The FPGA
drops ``usb_oe_n`` one cycle before ``usb_rd_n`` and raises both when it
sees ``usb_rxf_n`` high or wants to stop. Because ``usb_rd_n`` comes from a
register, it can still be low at an edge at which ``usb_rxf_n`` is high, and
no word moves at that edge.

Writing
-------

A word moves from the FPGA to the bridge on a rising edge at which
``usb_wr_n`` and ``usb_txe_n`` are both low. The FPGA holds a word until such
an edge. It drives the bus only while ``usb_oe_n`` is high, and leaves one
idle cycle between reading and writing.

Cable loss
----------

When the cable is pulled, ``usb_clk`` stops, and ``usb_rxf_n`` and
``usb_txe_n`` float high. The FPGA's clock monitor detects the stopped clock
and resets the usb domain. Words that were in the bridge are lost.
