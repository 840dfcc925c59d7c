# Clock tree trial: leaf clusters of up to 32 sinks over 100 um
export CTS_CLUSTER_SIZE  = 32
export CTS_CLUSTER_DIAMETER = 100
