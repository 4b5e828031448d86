// Time unit for the pose bench

`timescale 1ns / 1ps
