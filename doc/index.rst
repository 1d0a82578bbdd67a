##############
Solofrana-RXBB
##############

Solofrana-RXBB is the 802.15.4z LRP receive baseband of a UWB secure-ranging
transceiver, built in IHP SG13G2 on an approved subset of the cell library. It
averages the preamble into a 2,048-bin energy profile, correlates it once with a
bank of shared-coefficient lanes, finds the first path and timestamps it, and
decides the payload bits with a fixed latency at 120 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   release_history
