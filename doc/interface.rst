==========================================
Open-Loop Receiver Image: Interface
==========================================

.. sectnum::
   :depth: 2

Ports
=====

.. include:: interface/pins.rst

.. include:: interface/system.rst
.. include:: interface/capture.rst
.. include:: interface/channelizer.rst
.. include:: interface/lanes.rst
.. include:: interface/decimator.rst
.. include:: interface/detector.rst
.. include:: interface/network.rst
.. include:: interface/requests.rst
