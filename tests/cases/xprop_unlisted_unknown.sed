# Unlisted register addresses answer unknown instead of 0 (bad input of the four-state run's SPI read)
s/default:            reg_rdata = 32'd0;/default:            reg_rdata = 'x;/
