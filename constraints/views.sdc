# timing views of the block: the flow's constraints without port drivers
set port_drivers 0
source [file join [file dirname [info script]] flow.sdc]
