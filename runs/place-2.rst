place-2: placement after the RTL timing fixes
=============================================

The RTL after the timing fixes that place-1 called for (the demodulator's pipelined dump and decisions, the acquisition rotators' compressor tree, and the lane link registered at both ends) was placed again with the Viterbi region left out, since the global placer keeps the add-compare-select network together without it. Conditions as in place-1.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - Global placement (``3_3_place_gp``)
     - -0.73
     - -3.96
     - 8, all ``u_chan/product_1``
   * - Detailed placement (``3_place``)
     - -15.90
     - -106.26
     - 64, all in ``u_chan``

The displacement of the detailed placer fell from 21.2 to 12.0 um on average, but one path of the channelizer's shared multiplier became 23.5 ns long. Its cells alternate between y = 11 to 38 um and y = 299 to 336 um, that is between the lane band and the logic band, across the south SRAM row::

   2.824 u_chan/_12486_/Y 2392.8 22.68
   7.066 u_chan/_12509_/Y 2648.64 309.96
   8.227 u_chan/_12510_/Y 2431.2 34.02
   10.912 u_chan/_13656_/Y 2666.88 325.08

The global placer had filled the lane spans of the band, which only the lane regions close after it, with channelizer logic near the delay line and FFT buffer pins. The lane spans are now kept out during global placement as well, and the lane regions remove those keep-outs before detailed placement (place-3).
