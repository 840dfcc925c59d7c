# Trial on the chosen floorplan: the output queue's flops and clock gates held
# beside the symbol pins, so that the queue does not split across row 3
export UNIT_REGIONS      = output_queue=east:34:200:683
