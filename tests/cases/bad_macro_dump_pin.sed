# The dump without the read enable of the first tone-map SRAM
/^\$scope module u_tmap_ram0\.u_macro \$end$/,/^\$upscope/{/ A_REN \$end$/d}
