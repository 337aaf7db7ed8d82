Where requests meet
===================

Every place where two requests can meet on one address or resource has its outcome, or
the statement that the order is free, in the unit section named below. The table
gives each place once.

===============================================  =====================================================
Place                                            Section
===============================================  =====================================================
Register requests from the control port          Register bus and system registers, Register access
Register access and a reset or lost clock of     Register bus and system registers, Register access
its target domain
RESET and TIME_SET writes, 1PPS edge             Register bus and system registers, Requests that meet
Capture register writes and capture events       Converter capture, Requests that meet
Selection arm, cancel, table write and the       Subband selector, dechirp lanes and predict
epoch                                            scheduler, Ordering where requests meet
Predict arm, table write, staging, switch and    Subband selector, dechirp lanes and predict
recovery                                         scheduler, Ordering where requests meet
Detector update and the lane's block boundary,   Subband selector, dechirp lanes and predict
staging or switch                                scheduler, Ordering where requests meet
DECIMATION write and the epoch of each lane      Decimator lanes, Registers
Detector settings, new D, restart, report and    Detector and SRAM interfaces, Requests that meet
update
SRAM A writer and reader, SRAM B accumulation    Detector and SRAM interfaces, SRAM access order
and neighbour reads
Sample packets, tracking records, answers and    Network unit: formats and registers, Transmit order
reports on one transmitter
Received frames while the control engine works   Network unit: formats and registers, Requests that
                                                 meet
Network register writes and frames in flight     Network unit: formats and registers, Requests that
                                                 meet
Recorder settings, open packet and a new D       Network unit: formats and registers, Requests that
                                                 meet, and Payload limit
Flash commands and other control traffic         Network unit: formats and registers, Requests that
                                                 meet
Reboot and a ctrl or tx reset                    Network unit: formats and registers, BLOCK_NETWORK
tx reset while packets and reports are written   Network unit: formats and registers, Requests that
                                                 meet
Domain resets and the settings of each unit      the registers section of each unit, and Converter
                                                 capture, Resets
===============================================  =====================================================
