# ECO 2: register TRAINING (0x0A), bit 0 SKIP_HITS, on release 1.4's spare cells
# Base nets: perform net13149, !rst net16710, request_address[7:4] == 0 _023102_, !request_address[3:0] _012129_
# _012128_ _012127_ _012126_, !request_write _014311_, !request_wdata[0] _012330_

# c24 nand0: !(perform && address[7:4] == 0)
spare_c24_tie_low spare_c24_nand0 A disconnect
net13149 spare_c24_nand0 A connect
spare_c24_tie_low spare_c24_nand0 B disconnect
_023102_ spare_c24_nand0 B connect
eco2_perform_upper_n spare_c24_nand0 Y connect

# c24 nand1: !(!address[2] && !address[0])
spare_c24_tie_low spare_c24_nand1 A disconnect
_012128_ spare_c24_nand1 A connect
spare_c24_tie_low spare_c24_nand1 B disconnect
_012126_ spare_c24_nand1 B connect
eco2_address_even_n spare_c24_nand1 Y connect

# c24 nor0: address[3] && address[1]
spare_c24_tie_low spare_c24_nor0 A disconnect
_012129_ spare_c24_nor0 A connect
spare_c24_tie_low spare_c24_nor0 B disconnect
_012127_ spare_c24_nor0 B connect
eco2_address_ones spare_c24_nor0 Y connect

# c24 nor1: perform with address bits 7:4, 2 and 0 low
spare_c24_tie_low spare_c24_nor1 A disconnect
eco2_perform_upper_n spare_c24_nor1 A connect
spare_c24_tie_low spare_c24_nor1 B disconnect
eco2_address_even_n spare_c24_nor1 B connect
eco2_perform_zeros spare_c24_nor1 Y connect

# c27 nand0: !(perform && address == 0x0A)
spare_c27_tie_low spare_c27_nand0 A disconnect
eco2_perform_zeros spare_c27_nand0 A connect
spare_c27_tie_low spare_c27_nand0 B disconnect
eco2_address_ones spare_c27_nand0 B connect
eco2_training_access_n spare_c27_nand0 Y connect

# c27 nor0: TRAINING write
spare_c27_tie_low spare_c27_nor0 A disconnect
eco2_training_access_n spare_c27_nor0 A connect
spare_c27_tie_low spare_c27_nor0 B disconnect
_014311_ spare_c27_nor0 B connect
eco2_training_write spare_c27_nor0 Y connect

# c24 inv0: skip_hits
spare_c24_tie_low spare_c24_inv0 A disconnect
spare_c24_flop0__scan_out spare_c24_inv0 A connect
eco2_skip_hits spare_c24_inv0 Y connect

# c24 oai: !(!rst && (write || skip_hits))
spare_c24_tie_low spare_c24_oai A1 disconnect
eco2_training_write spare_c24_oai A1 connect
spare_c24_tie_low spare_c24_oai A2 disconnect
eco2_skip_hits spare_c24_oai A2 connect
spare_c24_tie_low spare_c24_oai B disconnect
net16710 spare_c24_oai B connect
eco2_skip_hits_keep_n spare_c24_oai Y connect

# c24 aoi: next skip_hits (0 in reset, write data, else kept)
spare_c24_tie_low spare_c24_aoi A1 disconnect
eco2_training_write spare_c24_aoi A1 connect
spare_c24_tie_low spare_c24_aoi A2 disconnect
_012330_ spare_c24_aoi A2 connect
spare_c24_tie_low spare_c24_aoi B disconnect
eco2_skip_hits_keep_n spare_c24_aoi B connect
eco2_skip_hits_next spare_c24_aoi Y connect

# c24 flop0: SKIP_HITS, QN is !skip_hits (clock, scan enable and scan link kept)
spare_c24_tie_low spare_c24_flop0 D disconnect
eco2_skip_hits_next spare_c24_flop0 D connect

# c27 nor1: TRAINING read, bit 0
spare_c27_tie_low spare_c27_nor1 A disconnect
eco2_training_access_n spare_c27_nor1 A connect
spare_c27_tie_low spare_c27_nor1 B disconnect
spare_c24_flop0__scan_out spare_c27_nor1 B connect
eco2_training_read spare_c27_nor1 Y connect

# c27 buf: drives the 65 um toward response_rdata[0]
spare_c27_tie_low spare_c27_buf A disconnect
eco2_training_read spare_c27_buf A connect
eco2_training_read_far spare_c27_buf Y connect

# c71 nor0: !(old D || TRAINING read)
spare_c71_tie_low spare_c71_nor0 A disconnect
_039540_ spare_c71_nor0 A connect
spare_c71_tie_low spare_c71_nor0 B disconnect
eco2_training_read_far spare_c71_nor0 B connect
eco2_rdata0_n spare_c71_nor0 Y connect

# c71 inv0: new response_rdata[0] D
spare_c71_tie_low spare_c71_inv0 A disconnect
eco2_rdata0_n spare_c71_inv0 A connect
eco2_rdata0_next spare_c71_inv0 Y connect

# response_rdata[0] D
_039540_ u_registers.response_rdata\[0\]$_DFFE_PP_ D disconnect
eco2_rdata0_next u_registers.response_rdata\[0\]$_DFFE_PP_ D connect

# c18 buf: drives the 58 um toward the training queue
spare_c18_tie_low spare_c18_buf A disconnect
eco2_skip_hits spare_c18_buf A connect
eco2_skip_hits_far spare_c18_buf Y connect

# c01 inv0: !old input_valid D (trn_valid && !rst, after its hold buffers)
spare_c01_tie_low spare_c01_inv0 A disconnect
net17513 spare_c01_inv0 A connect
eco2_input_valid_n spare_c01_inv0 Y connect

# c01 aoi: old D && !(prefetch_hit && skip_hits), prefetch_hit after its hold buffers
spare_c01_tie_low spare_c01_aoi A1 disconnect
net17443 spare_c01_aoi A1 connect
spare_c01_tie_low spare_c01_aoi A2 disconnect
eco2_skip_hits_far spare_c01_aoi A2 connect
spare_c01_tie_low spare_c01_aoi B disconnect
eco2_input_valid_n spare_c01_aoi B connect
eco2_input_valid_next spare_c01_aoi Y connect

# input_valid D
net17513 u_training.input_valid$_SDFF_PP0_ D disconnect
eco2_input_valid_next u_training.input_valid$_SDFF_PP0_ D connect
